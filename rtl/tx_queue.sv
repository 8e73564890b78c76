// Transmit beat queue in flops, with the occupancy reported to the top.
module tx_queue
  import rlb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tx_valid,
  input  logic [BEAT_BITS-1:0] tx_data,
  input  logic                 tx_last,
  input  logic [SEQ_BITS-1:0]  tx_seq,
  input  logic                 tx_restart,
  input  logic                 pop,
  output logic                 head_present,
  output logic                 head_first,
  output logic [BEAT_BITS-1:0] head_data,
  output logic [SEQ_BITS-1:0]  head_seq,
  output logic                 head_restart,
  output logic [4:0]           tx_level
);

  localparam int ENTRY_BITS = BEAT_BITS + SEQ_BITS + 1;
  localparam int POINTER_BITS = $clog2(TX_QUEUE_BEATS);
  localparam int COUNT_BITS = $clog2(TX_QUEUE_BEATS + 1);

  logic                    pin_valid;
  logic [BEAT_BITS-1:0]    pin_data;
  logic                    pin_last;
  logic [SEQ_BITS-1:0]     pin_seq;
  logic                    pin_restart;
  logic                    after_last;
  logic                    flit_lost;
  logic                    flit_lost_next;
  logic                    pin_kept;
  logic                    full;
  logic                    write;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [ENTRY_BITS-1:0]   in_entry;
  logic [ENTRY_BITS-1:0]   slot_entry [TX_QUEUE_BEATS];
  logic [TX_QUEUE_BEATS-1:0] slot_first;
  logic [TX_QUEUE_BEATS-1:0] read_select;
  logic [ENTRY_BITS-1:0]   head_entry;

  // PIN REGISTERS
  // pin_kept is pin_valid for a beat whose flit has lost none, registered so
  // that the write enable stays a single gate
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_kept <= 1'b0;
    end else begin
      pin_valid <= tx_valid;
      pin_kept <= tx_valid & ~flit_lost_next;
    end
  end

  always_ff @(posedge clk_core) begin
    pin_data <= tx_data;
    pin_last <= tx_last;
    pin_seq <= tx_seq;
    pin_restart <= tx_restart;
  end

  // FLIT FRAMING
  // Beat 0 is the first beat after reset or after a beat with tx_last.
  // Once a beat of a flit is lost, the rest of that flit up to its tx_last
  // is dropped too, so the beats already queued leave as a short flit and
  // none of the later ones fill a flit.
  assign flit_lost_next = pin_valid ? ((full | flit_lost) & ~pin_last) : flit_lost;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      after_last <= 1'b1;
      flit_lost <= 1'b0;
    end else begin
      if (pin_valid) begin
        after_last <= pin_last;
      end
      flit_lost <= flit_lost_next;
    end
  end

  // POINTERS AND LEVEL
  // A beat that finds the queue full is lost. The top sends a flit only when
  // the queue has room for all of it, so this happens only on a protocol fault.
  assign full = (count == COUNT_BITS'(TX_QUEUE_BEATS));
  assign write = pin_kept & ~full;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  assign tx_level = count;

  // One-hot copy of the read pointer, so that the head's first flag reaches
  // the flit schedule without passing through the wide data multiplexer
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_select <= TX_QUEUE_BEATS'(1);
    end else if (pop) begin
      read_select <= {read_select[TX_QUEUE_BEATS-2:0], read_select[TX_QUEUE_BEATS-1]};
    end
  end

  // STORAGE
  assign in_entry = {pin_restart, pin_seq, pin_data};

  for (genvar slot = 0; slot < TX_QUEUE_BEATS; slot++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_BITS-1:0] stored;
    logic stored_first;

    rlb_clock_gate u_slot_gate (
      .CLK  (clk_core),
      .ENA  (write & (write_pointer == POINTER_BITS'(slot))),
      .SE   (scan_en),
      .GCLK (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= in_entry;
      stored_first <= after_last;
    end

    assign slot_entry[slot] = stored;
    assign slot_first[slot] = stored_first;
  end

  // HEAD
  assign head_entry = slot_entry[read_pointer];
  assign head_present = (count != '0);
  assign head_first = |(slot_first & read_select);
  assign head_restart = head_entry[ENTRY_BITS-1];
  assign head_seq = head_entry[BEAT_BITS +: SEQ_BITS];
  assign head_data = head_entry[BEAT_BITS-1:0];

endmodule
