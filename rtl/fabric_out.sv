// Fabric output register fed from the banks' read registers.
module fabric_out
  import rlb_pkg::*;
(
  input  logic                      clk_half,
  input  logic                      rst_n,
  input  logic                      release_valid,    // bank read at the next edge
  input  logic                      release_group,
  input  logic [1:0][FLIT_BITS-1:0] group_read_data,
  output logic [1:0]                read_space,
  output logic                      fab_rx_valid,
  output logic [FLIT_BITS-1:0]      fab_rx_data,
  input  logic                      fab_rx_ready,
  output logic                      release_event
);

  // Each group's read register holds its flit until the next read of that
  // group, so the two read registers are the skid. A flit is shown only in
  // a cycle whose fab_rx_ready was 1 two cycles before, because the ready
  // pin register is the only reader of the pin, and every flit shown is a
  // transfer.

  logic       ready;
  logic [1:0] pending;       // read register holds a flit not yet shown
  logic       older;         // group read first while both are pending
  logic       show;
  logic       show_group;
  logic [1:0] shown;
  logic [1:0] loaded;
  logic [1:0] remaining;

  // READY PIN REGISTER
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= fab_rx_ready;
    end
  end

  // ORDER OF THE READ REGISTERS
  assign show = ready & (pending != 2'b00);
  assign show_group = (pending == 2'b11) ? older : pending[1];
  assign shown = {2{show}} & {show_group, ~show_group};
  assign loaded = {2{release_valid}} & {release_group, ~release_group};
  assign remaining = pending & ~shown;
  assign read_space = ~pending | shown;

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      pending <= 2'b00;
      older <= 1'b0;
    end else begin
      pending <= remaining | loaded;
      if (remaining[0] & loaded[1]) begin
        older <= 1'b0;
      end else if (remaining[1] & loaded[0]) begin
        older <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      fab_rx_valid <= 1'b0;
    end else begin
      fab_rx_valid <= show;
    end
  end

  always_ff @(posedge clk_half) begin
    if (show) begin
      fab_rx_data <= group_read_data[show_group];
    end
  end

  assign release_event = fab_rx_valid;

endmodule
