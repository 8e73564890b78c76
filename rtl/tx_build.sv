// Transmit header fill and CRC-32 insertion, two pipeline stages.
module tx_build
  import rlb_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [PEER_FIELD-1:0]   cfg_node,
  input  logic [SESSION_BITS-1:0] cfg_session,
  input  logic                    issue,
  input  logic [2:0]              issue_index,
  input  logic                    issue_missing,
  input  logic [BEAT_BITS-1:0]    head_data,
  input  logic [SEQ_BITS-1:0]     head_seq,
  input  logic                    head_restart,
  output logic                    beat_valid,
  output logic [BEAT_BITS-1:0]    beat_data,
  output logic                    beat_second
);

  logic [BEAT_BITS-1:0] filled;
  logic                 stage_clk;
  logic                 middle_valid;
  logic [BEAT_BITS-1:0] middle_data;
  logic [2:0]           middle_index;
  logic                 middle_missing;
  logic                 middle_clk;
  logic [31:0]          remainder;
  logic [31:0]          remainder_base;
  logic [31:0]          state_part;
  logic [31:0]          data_part;
  logic [31:0]          tail_state_part;
  logic [31:0]          tail_data_part;
  logic                 spoiled;
  logic                 spoil_now;
  logic [31:0]          crc_value;
  logic [BEAT_BITS-1:0] beat_next;

  // HEADER FILL
  always_comb begin
    filled = head_data;
    if (issue_index == 3'd0) begin
      filled[SRC_LSB +: PEER_FIELD] = cfg_node;
      filled[SEQ_LSB +: SEQ_BITS] = head_seq;
      filled[RESTART_BIT] = head_restart;
      filled[SESSION_LSB +: SESSION_BITS] = cfg_session;
    end
  end

  // STAGE 1
  rlb_clock_gate u_stage_gate (
    .CLK  (clk_core),
    .ENA  (issue),
    .SE   (scan_en),
    .GCLK (stage_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= issue;
    end
  end

  always_ff @(posedge stage_clk) begin
    middle_data <= filled;
    middle_index <= issue_index;
    middle_missing <= issue_missing;
  end

  // STAGE 2 REMAINDER OVER BEATS 0 TO 6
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

  rlb_clock_gate u_middle_gate (
    .CLK  (clk_core),
    .ENA  (middle_valid),
    .SE   (scan_en),
    .GCLK (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    remainder <= state_part ^ data_part;
  end

  // STAGE 2 CRC OVER BEAT 7 LOW HALF
  crc32_step #(
    .WIDTH (32)
  ) u_tail_state_part (
    .crc_in  (remainder),
    .data    (32'd0),
    .crc_out (tail_state_part)
  );

  crc32_step #(
    .WIDTH (32)
  ) u_tail_data_part (
    .crc_in  (32'd0),
    .data    (middle_data[31:0]),
    .crc_out (tail_data_part)
  );

  // MISSING BEATS
  // A beat that was not in the queue when its slot came is sent as filler, and
  // the flit leaves with an inverted CRC so that the receiver drops it.
  assign spoil_now = middle_missing | (spoiled & (middle_index != 3'd0));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spoiled <= 1'b0;
    end else if (middle_valid) begin
      spoiled <= spoil_now;
    end
  end

  assign crc_value = ~(tail_state_part ^ tail_data_part) ^ {32{spoil_now}};

  always_comb begin
    beat_next = middle_data;
    if (middle_index == 3'd7) begin
      beat_next[CRC_LSB +: 32] = crc_value;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= middle_valid;
    end
  end

  always_ff @(posedge middle_clk) begin
    beat_data <= beat_next;
    beat_second <= middle_index[2];
  end

endmodule
