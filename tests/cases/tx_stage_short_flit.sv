// Transmit stage with tx_last on beat 6, a short flit that the boundary checker must catch.
module tx_stage
  import rlb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_half,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 half_phase,    // next clk_core edge ends a clk_half cycle
  input  logic                 load,          // from spray, ahead of the clk_half edge
  input  logic [FLIT_BITS-1:0] load_data,
  input  logic [SEQ_BITS-1:0]  load_seq,
  input  logic                 load_restart,
  input  logic [4:0]           tx_level,      // partition queue occupancy
  output logic                 free_now,
  output logic                 free_soon,
  output logic [4:0]           level_view,    // occupancy for spray
  output logic                 tx_valid,
  output logic [BEAT_BITS-1:0] tx_data,
  output logic                 tx_last,
  output logic [SEQ_BITS-1:0]  tx_seq,
  output logic                 tx_restart
);

  // Cycles from a beat leaving tx_valid to its count in level
  localparam int LEVEL_LAG = 3;
  localparam logic [5:0] ROOM_LIMIT = 6'(TX_QUEUE_BEATS - FLIT_BEATS);

  logic                                 slice_clk;
  logic [FLIT_BEATS-1:0][BEAT_BITS-1:0] slices;
  logic [SEQ_BITS-1:0]                  slice_seq;
  logic                                 slice_restart;
  logic                                 load_toggle;
  logic                                 sent_toggle;
  logic                                 held;
  logic                                 sending;
  logic [2:0]                           beat;
  logic                                 start;
  logic                                 advance;
  logic                                 sent_toggle_next;
  logic                                 sending_next;
  logic [2:0]                           beat_next;
  logic                                 held_next;
  logic [LEVEL_LAG-1:0]                 recent;
  logic [5:0]                           in_flight;
  logic                                 room;
  logic [4:0]                           level;

  // BEAT SLICES
  rlb_clock_gate u_slice_gate (
    .CLK  (clk_half),
    .ENA  (load),
    .SE   (scan_en),
    .GCLK (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slices <= load_data;
    slice_seq <= load_seq;
    slice_restart <= load_restart;
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      load_toggle <= 1'b0;
    end else if (load) begin
      load_toggle <= ~load_toggle;
    end
  end

  // QUEUE ROOM
  always_comb begin
    in_flight = '0;
    for (int index = 0; index < LEVEL_LAG; index++) begin
      in_flight = in_flight + {5'd0, recent[index]};
    end
  end

  assign room = ({1'b0, level} + in_flight) <= ROOM_LIMIT;

  // SEND
  assign held = load_toggle ^ sent_toggle;
  assign start = held & ~sending & room;
  assign advance = start | sending;
  assign sent_toggle_next = sent_toggle ^ (advance & (beat == 3'd7));
  assign sending_next = advance & (beat != 3'd7);
  assign beat_next = advance ? beat + 3'd1 : beat;
  assign held_next = load_toggle ^ sent_toggle_next;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sent_toggle <= 1'b0;
      sending <= 1'b0;
      beat <= '0;
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      recent <= '0;
      level <= '0;
    end else begin
      sent_toggle <= sent_toggle_next;
      sending <= sending_next;
      beat <= beat_next;
      tx_valid <= advance;
      tx_last <= advance & (beat == 3'd6);
      recent <= {recent[LEVEL_LAG-2:0], advance};
      level <= tx_level;
    end
  end

  // VIEW FOR SPRAY
  // Loaded only on the clk_core edge ahead of a clk_half edge and held across
  // that edge, so spray reads what this edge decided in simulation as in silicon
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free_now <= 1'b0;
      free_soon <= 1'b0;
      level_view <= '0;
    end else if (half_phase) begin
      free_now <= ~held_next | (sending_next & (beat_next == 3'd7));
      free_soon <= ~held_next | (sending_next & (beat_next >= 3'd3));
      level_view <= tx_level;
    end
  end

  // BEAT OUTPUT
  always_ff @(posedge clk_core) begin
    tx_data <= slices[beat];
    tx_seq <= slice_seq;
    tx_restart <= slice_restart;
  end

endmodule
