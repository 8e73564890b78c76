// Receive gearbox from 256-bit PHY words on clk_phy to 64-bit beats on clk_core.
module rx_gearbox
  import rlb_pkg::*;
(
  input  logic                 clk_phy,
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           phase,
  input  logic [PHY_BITS-1:0]  phy_rx_data,
  input  logic                 phy_rx_valid,
  input  logic                 phy_rx_sof,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [2:0]           beat_index,
  output logic                 beat_cut,
  output logic                 frame_error
);

  logic [PHY_BITS-1:0] pin_data;
  logic                pin_valid;
  logic                pin_sof;
  logic                load;
  logic                first_word;
  logic                second_word;
  logic                word_enable;
  logic                word_clk;
  logic [PHY_BITS-1:0] word;
  logic                word_valid;
  logic                word_second;
  logic                word_cut;
  logic                expect_second;
  logic [1:0]          select;

  // PHY PIN REGISTERS
  always_ff @(posedge clk_phy) begin
    pin_data <= phy_rx_data;
    pin_valid <= phy_rx_valid;
    pin_sof <= phy_rx_sof;
  end

  // WORD TRANSFER
  // The word is taken in the clk_core cycle right after the clk_phy edge that
  // captured it, so the crossing has one clk_core period.
  assign load = (phase == 2'd1);
  assign first_word = pin_valid & pin_sof;
  assign second_word = pin_valid & ~pin_sof;
  assign word_enable = load & (expect_second | first_word);

  rlb_clock_gate u_word_gate (
    .CLK  (clk_core),
    .ENA  (word_enable),
    .SE   (scan_en),
    .GCLK (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= pin_data;
  end

  // FRAMING
  // A word 0 not followed by its word 1 is closed with the next word's data as
  // filler and marked cut, so every flit leaves as eight beats. A word 0 in
  // that slot is used as the filler and lost, and its word 1 is then a stray.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      word_valid <= 1'b0;
      word_second <= 1'b0;
      word_cut <= 1'b0;
      frame_error <= 1'b0;
    end else if (load) begin
      expect_second <= ~expect_second & first_word;
      word_valid <= expect_second | first_word;
      word_second <= expect_second;
      word_cut <= expect_second & ~second_word;
      frame_error <= expect_second ? ~second_word : second_word;
    end else begin
      frame_error <= 1'b0;
    end
  end

  // BEAT SELECT
  // Beat k of the word is presented while phase equals k + 2 (mod 4).
  assign select = phase ^ 2'd2;
  assign beat_valid = word_valid;
  assign beat_data = word[BEAT_BITS*select +: BEAT_BITS];
  assign beat_index = {word_second, select};
  assign beat_cut = word_cut;

endmodule
