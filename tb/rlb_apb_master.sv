module rlb_apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import rlb_tb_pkg::*;

  localparam int WAIT_LIMIT = 400;

  semaphore bus;
  int       last_access_cycles;       // pclk cycles of the last access phase

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    bus = new(1);
  end

  // Inputs change 1 ns after a pclk edge, as a driver with output delay would. Changing them on the
  // edge from a task lets some simulators show the new value to flops of that same edge.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    bus.get(1);
    @(posedge pclk);
    #1ns;
    access_body(write, address, data, read_data, error);
    bus.put(1);
  endtask

  // The setup phase starts at once; the caller is 1 ns past a pclk edge
  task automatic access_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    bus.get(1);
    access_body(write, address, data, read_data, error);
    bus.put(1);
  endtask

  task automatic access_body(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error);
    int waited;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < WAIT_LIMIT);
    if (pready !== 1'b1) begin
      fail($sformatf("APB access to %h never completed", address));
    end
    if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata))) begin
      fail($sformatf("APB access to %h answered with unknown bits", address));
    end
    last_access_cycles = waited;
    read_data = prdata;
    error = pslverr;
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write %h to %h answered pslverr", data, address));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, '0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB read of %h answered pslverr", address));
    end
  endtask

  task automatic expect_value(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %h, expected %h", name, data, value));
    end
  endtask

endmodule
