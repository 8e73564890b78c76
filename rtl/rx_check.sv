// Receive CRC-32 check over each flit, two pipeline stages.
module rx_check
  import rlb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [2:0]           in_index,
  input  logic                 in_cut,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_bad
);

  // Remainder after all 64 bytes, stored CRC included, of a flit without error
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  logic                 stage_clk;
  logic [31:0]          data_part;
  logic                 middle_valid;
  logic [BEAT_BITS-1:0] middle_data;
  logic [2:0]           middle_index;
  logic                 middle_cut;
  logic                 middle_clk;
  logic                 out_cut;
  logic [31:0]          remainder;
  logic [31:0]          remainder_base;
  logic [31:0]          state_part;
  logic [31:0]          remainder_next;

  // STAGE 1
  rlb_clock_gate u_stage_gate (
    .CLK  (clk_core),
    .ENA  (in_valid),
    .SE   (scan_en),
    .GCLK (stage_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    middle_data <= in_data;
    middle_index <= in_index;
    middle_cut <= in_cut;
  end

  // STAGE 2 REMAINDER
  assign remainder_base = (middle_index == 3'd0) ? 32'hFFFF_FFFF : remainder;

  crc32_step u_state_part (
    .crc_in  (remainder_base),
    .data    ({BEAT_BITS{1'b0}}),
    .crc_out (state_part)
  );

  crc32_step u_data_part (
    .crc_in  (32'd0),
    .data    (middle_data),
    .crc_out (data_part)
  );

  assign remainder_next = state_part ^ data_part;

  rlb_clock_gate u_middle_gate (
    .CLK  (clk_core),
    .ENA  (middle_valid),
    .SE   (scan_en),
    .GCLK (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    remainder <= remainder_next;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_cut <= 1'b0;
    end else begin
      out_valid <= middle_valid;
      out_first <= middle_valid & (middle_index == 3'd0);
      out_last <= middle_valid & (middle_index == 3'd7);
      out_cut <= middle_valid & middle_cut;
    end
  end

  always_ff @(posedge middle_clk) begin
    out_data <= middle_data;
  end

  // CRC VERDICT
  // The remainder register holds the whole flit's remainder while beat 7 sits
  // in the output register, so the compare runs in the next stage's cycle.
  assign out_bad = out_last & (out_cut | (remainder != CRC_RESIDUE));

endmodule
