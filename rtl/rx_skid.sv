// Receive skid buffer in flops and the beat output register toward the top.
module rx_skid
  import rlb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_bad,
  input  logic                 rx_ready,
  output logic                 rx_valid,
  output logic [BEAT_BITS-1:0] rx_data,
  output logic                 rx_last,
  output logic                 rx_crc_bad,
  output logic                 overflow
);

  localparam int ENTRY_BITS = BEAT_BITS + 2;
  localparam int POINTER_BITS = $clog2(RX_SKID_BEATS);
  localparam int COUNT_BITS = $clog2(RX_SKID_BEATS + 1);

  logic                    ready;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    dropping;
  logic                    held;
  logic                    room;
  logic                    take;
  logic                    bypass;
  logic                    write;
  logic                    read;
  logic [ENTRY_BITS-1:0]   in_entry;
  logic [ENTRY_BITS-1:0]   slot_entry [RX_SKID_BEATS];
  logic [ENTRY_BITS-1:0]   next_entry;
  logic                    next_valid;
  logic                    next_last;
  logic                    next_bad;
  logic                    output_clk;

  // READY PIN REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= rx_ready;
    end
  end

  // ADMISSION
  // A flit is taken only if all eight beats fit while ready stays low, so
  // the buffer never cuts a flit. A flit that does not fit is dropped whole.
  assign held = (count != '0);
  assign read = ready & held;
  assign room = (count == '0) | ((count == COUNT_BITS'(1)) & ready);
  assign take = in_valid & (in_first ? room : ~dropping);
  assign bypass = ready & ~held;
  assign write = take & ~bypass;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= in_valid & in_first & ~room;
      if (in_valid & in_first) begin
        dropping <= ~room;
      end else if (in_valid & in_last) begin
        dropping <= 1'b0;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(read);
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(read);
    end
  end

  // STORAGE
  assign in_entry = {in_bad, in_last, in_data};

  for (genvar slot = 0; slot < RX_SKID_BEATS; slot++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_BITS-1:0] stored;

    rlb_clock_gate u_slot_gate (
      .CLK  (clk_core),
      .ENA  (write & (write_pointer == POINTER_BITS'(slot))),
      .SE   (scan_en),
      .GCLK (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= in_entry;
    end

    assign slot_entry[slot] = stored;
  end

  // OUTPUT REGISTER
  assign next_entry = held ? slot_entry[read_pointer] : in_entry;
  assign next_valid = read | (take & bypass);
  assign next_last = next_entry[BEAT_BITS];
  assign next_bad = next_entry[BEAT_BITS+1];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_last <= 1'b0;
      rx_crc_bad <= 1'b0;
    end else begin
      rx_valid <= next_valid;
      rx_last <= next_valid & next_last;
      rx_crc_bad <= next_valid & next_last & next_bad;
    end
  end

  rlb_clock_gate u_output_gate (
    .CLK  (clk_core),
    .ENA  (next_valid),
    .SE   (scan_en),
    .GCLK (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rx_data <= next_entry[BEAT_BITS-1:0];
  end

endmodule
