// Transmit gearbox from 64-bit beats on clk_core to 256-bit PHY words on clk_phy.
module tx_gearbox
  import rlb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_phy,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           phase,
  input  logic                 head_present,
  input  logic                 head_first,
  output logic                 pop,
  output logic                 issue,
  output logic [2:0]           issue_index,
  output logic                 issue_missing,
  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_second,
  output logic [PHY_BITS-1:0]  phy_tx_data,
  output logic                 phy_tx_valid,
  output logic                 phy_tx_sof
);

  localparam int WORD_BEATS = PHY_BITS / BEAT_BITS;

  logic                 sending;
  logic [2:0]           send_index;
  logic                 start;
  logic                 head_continues;
  logic                 early_clk;
  logic [BEAT_BITS-1:0] early;
  logic [PHY_BITS-1:0]  word;
  logic                 word_valid;
  logic                 word_sof;
  logic                 phy_clk_gated;

  // FLIT SCHEDULE
  // Beat 0 leaves the queue when phase is 2, so that after the two build
  // stages beat k sits in the build output register while phase equals k mod 4.
  // The eight beats then leave on consecutive cycles and word 1 follows word 0
  // on the next clk_phy edge. A head beat that is not a beat 0 fills the next
  // place of the flit being sent, or is dropped between flits so that framing
  // recovers after a protocol fault. A beat 0 never fills a place, so a short
  // flit leaves with filler and an inverted CRC, and the next flit stays whole.
  assign start = ~sending & (phase == 2'd2) & head_present & head_first;
  assign head_continues = head_present & ~head_first;
  assign issue = start | sending;
  assign issue_index = send_index;
  assign issue_missing = sending & ~head_continues;
  assign pop = start | head_continues;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_index <= 3'd0;
    end else if (issue) begin
      sending <= (send_index != 3'd7);
      send_index <= send_index + 3'd1;
    end
  end

  // WORD SLOTS
  // Slot k of a word is written at the end of the cycle where phase equals k,
  // except slot 0, which waits a cycle in the early register and is written
  // with slot 1. The slots then change only on the three clk_core edges
  // between two clk_phy edges, so the word taken by clk_phy is the same in
  // hardware and in a zero-delay simulation, where the divided clock rises
  // after the clk_core registers have updated.
  rlb_clock_gate u_early_gate (
    .CLK  (clk_core),
    .ENA  (beat_valid & (phase == 2'd0)),
    .SE   (scan_en),
    .GCLK (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early <= beat_data;
  end

  for (genvar slot = 0; slot < WORD_BEATS; slot++) begin : g_slot
    localparam logic [1:0] LOAD_PHASE = (slot == 0) ? 2'd1 : 2'(slot);
    logic slot_clk;
    logic [BEAT_BITS-1:0] stored;

    rlb_clock_gate u_slot_gate (
      .CLK  (clk_core),
      .ENA  (beat_valid & (phase == LOAD_PHASE)),
      .SE   (scan_en),
      .GCLK (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= (slot == 0) ? early : beat_data;
    end

    assign word[BEAT_BITS*slot +: BEAT_BITS] = stored;
  end

  // WORD FLAGS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sof <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        word_valid <= beat_valid;
        word_sof <= beat_valid & ~beat_second;
      end
    end
  end

  // PHY PIN REGISTERS
  always_ff @(posedge clk_phy) begin
    phy_tx_valid <= word_valid;
    phy_tx_sof <= word_sof;
  end

  rlb_clock_gate u_phy_gate (
    .CLK  (clk_phy),
    .ENA  (word_valid),
    .SE   (scan_en),
    .GCLK (phy_clk_gated)
  );

  always_ff @(posedge phy_clk_gated) begin
    phy_tx_data <= word;
  end

endmodule
