// Receive assembly of one port: beats from the partition into two flit buffers.
module rx_assemble
  import rlb_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [PEER_FIELD-1:0]     cfg_node,
  input  logic                      rx_mask,        // port out of service on receive
  input  logic                      rx_valid,
  input  logic [BEAT_BITS-1:0]      rx_data,
  input  logic                      rx_last,
  input  logic                      rx_crc_bad,
  output logic                      rx_ready,
  output logic [1:0]                buffer_request,
  output logic [1:0][FLIT_BITS-1:0] buffer_data,
  input  logic [1:0]                buffer_granted,  // clk_half, written at the next clk_half edge
  input  logic                      half_edge_next,
  output logic                      crc_error,
  output logic                      header_error
);

  // A flit that finds both buffers busy parks its first beats here. Three
  // cover the last port of four same-parity flits, whose buffer is written
  // up to 9 cycles after it filled, while rx_ready stays at 1.
  localparam int HOLD_BEATS = 3;

  localparam logic [2:0] LAST_BEAT = 3'(FLIT_BEATS - 1);

  logic                 in_valid;
  logic [BEAT_BITS-1:0] in_data;
  logic                 in_last;
  logic                 in_crc_bad;
  logic [2:0]           beat_index;     // index of the beat in the input register
  logic                 committed;      // the current flit owns a buffer
  logic                 target;         // buffer of the current flit
  logic [1:0]           busy;
  logic [1:0]           full;
  logic                 header_bad;
  logic [1:0]           idle;
  logic [1:0]           released;
  logic [1:0]           available;
  logic                 start;
  logic                 commit;
  logic                 commit_target;
  logic                 active_target;
  logic                 place;
  logic                 park;
  logic                 completion;
  logic                 length_good;
  logic                 flit_damaged;
  logic                 flit_good;
  logic                 header_check;
  logic                 ready_next;
  logic [PEER_FIELD-1:0] header_dest;
  logic [PEER_FIELD-1:0] header_source;
  logic [HOLD_BEATS-1:0][BEAT_BITS-1:0] hold;
  logic [1:0][FLIT_BEATS-1:0] slice_write;
  logic [2:0]           beat_index_next;
  logic                 committed_next;
  logic                 target_next;
  logic                 header_bad_next;
  logic                 masked;
  logic                 masked_next;
  logic [1:0]           finish_ready;   // the state part of a good flit's last beat, per buffer

  // INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= rx_data;
    in_last <= rx_last;
    in_crc_bad <= rx_crc_bad;
  end

  // HEADER CHECK ON BEAT 0
  assign header_dest = in_data[DEST_LSB +: PEER_FIELD];
  assign header_source = in_data[SRC_LSB +: PEER_FIELD];
  assign header_check = (header_dest != cfg_node)
                      | ({1'b0, header_source} >= (PEER_FIELD + 1)'(NUM_PEERS))
                      | ({1'b0, header_dest} >= (PEER_FIELD + 1)'(NUM_PEERS));

  // BUFFER CHOICE
  // A buffer is released at the clk_half edge that writes it to the banks,
  // and takes a new beat only after that edge.
  assign idle = ~busy;
  assign released = buffer_granted & {2{half_edge_next}};
  assign start = in_valid & ~committed;
  assign commit = start & (idle != 2'b00);
  assign commit_target = ~idle[0];
  assign park = start & (idle == 2'b00);
  assign active_target = committed ? target : commit_target;
  assign place = in_valid & (committed | commit);

  // FLIT END
  assign completion = in_valid & (in_last | (beat_index == LAST_BEAT));
  assign length_good = in_last & (beat_index == LAST_BEAT);
  assign flit_damaged = in_crc_bad | ~length_good;
  assign flit_good = ~flit_damaged & ~header_bad;

  // FLIT STATE
  always_comb begin
    beat_index_next = beat_index;
    if (in_valid) begin
      beat_index_next = completion ? 3'd0 : beat_index + 3'd1;
    end
  end

  // The mask is sampled once, with the header, so a masked flit is dropped
  // whole as a bad header and a flit taken in is handled whole
  always_comb begin
    header_bad_next = header_bad;
    masked_next = masked;
    if (in_valid & (beat_index == 3'd0)) begin
      header_bad_next = header_check | rx_mask;
      masked_next = rx_mask;
    end
  end

  always_comb begin
    committed_next = committed;
    if (completion) begin
      committed_next = 1'b0;
    end else if (commit) begin
      committed_next = 1'b1;
    end
  end

  assign target_next = commit ? commit_target : target;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_index <= '0;
      committed <= 1'b0;
      target <= 1'b0;
      header_bad <= 1'b0;
      masked <= 1'b0;
      crc_error <= 1'b0;
      header_error <= 1'b0;
    end else begin
      crc_error <= completion & flit_damaged & ~masked_next;
      header_error <= completion & ~flit_damaged & header_bad & ~masked_next;
      beat_index <= beat_index_next;
      header_bad <= header_bad_next;
      masked <= masked_next;
      committed <= committed_next;
      target <= target_next;
    end
  end

  // FINISH STATE AHEAD
  // A good flit finishes on a last beat in the input register with the flit
  // at beat 7 of a committed buffer and a good header. That state part is
  // loaded a cycle ahead from the next state, so the bank-write request,
  // which the clk_half grant reads within one clk_core period, starts at
  // registers. Being a copy of the state, it changes exactly when that does.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      finish_ready <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        finish_ready[buffer] <= (beat_index_next == LAST_BEAT)
                              & committed_next
                              & ~header_bad_next
                              & (target_next == 1'(buffer));
      end
    end
  end

  // BUFFER STATE
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_state
    logic claim;
    logic drop;
    logic finish;

    assign claim = commit & (commit_target == 1'(buffer));
    assign drop = completion & ~flit_good & place & (active_target == 1'(buffer));
    assign finish = in_valid & in_last & ~in_crc_bad & finish_ready[buffer];

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        busy[buffer] <= 1'b0;
        full[buffer] <= 1'b0;
      end else begin
        busy[buffer] <= ((busy[buffer] & ~released[buffer]) | claim) & ~drop;
        full[buffer] <= (full[buffer] & ~released[buffer]) | finish;
      end
    end

    // The finishing term is gated to the clk_core cycle that ends on a
    // clk_half edge. In that cycle the bank_write grant register sees it
    // and the full flag is set on the same edge. In the other cycle full
    // is set before the next clk_half edge anyway. The gate keeps a zero
    // delay simulation, where clk_half flops see clk_core flops already
    // updated on a shared edge, in step with the silicon.
    assign buffer_request[buffer] = full[buffer] | (finish & half_edge_next);
  end

  // READY
  // rx_ready set at one edge governs the beat placed four edges later, so
  // room is kept for five beats: the rest of this flit and the hold slices,
  // or a buffer that is free or whose write is already granted.
  assign available = idle | buffer_granted;
  assign ready_next = committed ? ((beat_index != LAST_BEAT) | available[~target])
                                : ((idle != 2'b00) | ((buffer_granted != 2'b00) & (beat_index < 3'd2)));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ready_next;
    end
  end

  // HOLD SLICES
  for (genvar beat = 0; beat < HOLD_BEATS; beat++) begin : g_hold
    logic hold_clk;

    rlb_clock_gate u_hold_gate (
      .CLK  (clk_core),
      .ENA  (park & (beat_index == 3'(beat))),
      .SE   (scan_en),
      .GCLK (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold[beat] <= in_data;
    end
  end

  // BEAT SLICES
  // On the commit cycle the parked beats move over together with the beat
  // in the input register.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar beat = 0; beat < FLIT_BEATS; beat++) begin : g_slice
      logic                 slice_clk;
      logic                 from_hold;
      logic [BEAT_BITS-1:0] slice_d;
      logic [BEAT_BITS-1:0] slice_q;

      if (beat < HOLD_BEATS) begin : g_parked
        assign from_hold = commit & (beat_index > 3'(beat));
        assign slice_d = from_hold ? hold[beat] : in_data;
      end else begin : g_direct
        assign from_hold = 1'b0;
        assign slice_d = in_data;
      end

      assign slice_write[buffer][beat] = place
                                       & (active_target == 1'(buffer))
                                       & ((beat_index == 3'(beat)) | from_hold);

      rlb_clock_gate u_slice_gate (
        .CLK  (clk_core),
        .ENA  (slice_write[buffer][beat]),
        .SE   (scan_en),
        .GCLK (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_q <= slice_d;
      end

      assign buffer_data[buffer][BEAT_BITS*beat +: BEAT_BITS] = slice_q;
    end
  end

endmodule
