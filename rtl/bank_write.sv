// Bank write grant: round robin over the ports' full flit buffers, per bank group.
module bank_write
  import rlb_pkg::*;
(
  input  logic                                       clk_core,
  input  logic                                       clk_half,
  input  logic                                       rst_n,
  input  logic [NUM_PORTS-1:0][1:0]                  buffer_request,
  input  logic [NUM_PORTS-1:0][1:0][FLIT_BITS-1:0]   buffer_data,
  output logic [NUM_PORTS-1:0][1:0]                  buffer_granted,
  output logic                                       half_edge_next,
  input  logic [NUM_PORTS-1:0]                       crc_error,
  input  logic [NUM_PORTS-1:0]                       frame_error,
  input  logic [NUM_PORTS-1:0]                       overflow,
  output logic                                       probe,
  output logic [1:0]                                 arrival_valid,
  output logic [1:0][PEER_BITS-1:0]                  arrival_source,
  output logic [1:0][SEQ_BITS-1:0]                   arrival_seq,
  output logic [1:0][SESSION_BITS-1:0]               arrival_session,
  output logic [1:0]                                 arrival_restart,
  input  logic [1:0]                                 arrival_accept,
  output logic [1:0]                                 group_write_enable,
  output logic [1:0][BANK_ADDR_BITS-1:0]             group_write_address,
  output logic [1:0][FLIT_BITS-1:0]                  group_write_data
);

  localparam int BUFFERS = 2 * NUM_PORTS;

  logic [BUFFERS-1:0]                 request;
  logic [BUFFERS-1:0]                 granted;
  logic [BUFFERS-1:0][BEAT_BITS-1:0]  header;
  logic [BUFFERS-1:0][FLIT_BITS-1:0]  flit;
  logic [1:0][BUFFERS-1:0]            select;
  logic                               half_toggle;
  logic                               half_seen;
  logic                               half_seen_last;
  logic [1:0][SEQ_BITS-2:0]           arrival_seq_high;
  logic                               loss;
  logic                               loss_gathered;
  logic                               loss_pending;

  // Lowest request, by an OR over the positions below each one
  function automatic logic [BUFFERS-1:0] lowest(input logic [BUFFERS-1:0] requests);
    logic [BUFFERS-1:0] below;

    below[0] = 1'b0;
    for (int position = 1; position < BUFFERS; position++) begin
      below[position] = below[position-1] | requests[position-1];
    end
    lowest = requests & ~below;
  endfunction

  // Positions above a one-hot position
  function automatic logic [BUFFERS-1:0] above_of(input logic [BUFFERS-1:0] one_hot);
    logic [BUFFERS-1:0] seen;

    seen[0] = one_hot[0];
    for (int position = 1; position < BUFFERS; position++) begin
      seen[position] = seen[position-1] | one_hot[position];
    end
    above_of = {seen[BUFFERS-2:0], 1'b0};
  endfunction

  // BUFFERS IN PORT ORDER
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      assign request[2*port+buffer] = buffer_request[port][buffer];
      assign flit[2*port+buffer] = buffer_data[port][buffer];
      assign header[2*port+buffer] = buffer_data[port][buffer][BEAT_BITS-1:0];
      assign buffer_granted[port][buffer] = granted[2*port+buffer];
    end
  end

  assign granted = select[0] | select[1];

  // CLK_HALF PHASE SEEN FROM CLK_CORE
  // half_seen follows a clk_half toggle one clk_core edge late, so it
  // changes just after the odd clk_core edges, and the edge after a change
  // is a clk_half edge.
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    half_seen <= half_toggle;
    half_seen_last <= half_seen;
  end

  assign half_edge_next = half_seen ^ half_seen_last;

  // PROBE
  // A flit lost to a CRC error at the top, or to a framing error or skid
  // overflow in a partition, sets every source's probe. The losses reach
  // the clk_half probe register through loss_pending, which changes only
  // on the clk_core edge ahead of a clk_half edge, so a zero delay
  // simulation samples it as the silicon does.
  assign loss = (crc_error | frame_error | overflow) != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      loss_gathered <= 1'b0;
      loss_pending <= 1'b0;
    end else if (half_edge_next) begin
      loss_gathered <= loss;
    end else begin
      loss_gathered <= 1'b0;
      loss_pending <= loss_gathered | loss;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      probe <= 1'b0;
    end else begin
      probe <= loss_pending;
    end
  end

  // GRANT PER BANK GROUP
  // The requests are clk_core flops and the grant a clk_half register, so
  // this path has one clk_core period. A granted buffer stays full until
  // its write edge and is masked until then. The round robin starts after
  // the last winner, whose higher positions are kept as a mask, so the
  // requests pass only a lowest-request search and a select.
  for (genvar group = 0; group < 2; group++) begin : g_group
    logic [BUFFERS-1:0]    eligible;
    logic [BUFFERS-1:0]    eligible_above;
    logic [BUFFERS-1:0]    winner;
    logic [BUFFERS-1:0]    above;
    logic [BEAT_BITS-1:0]  winner_header;

    for (genvar index = 0; index < BUFFERS; index++) begin : g_eligible
      assign eligible[index] = request[index]
                             & (header[index][SEQ_LSB] == 1'(group))
                             & ~granted[index];
    end

    assign eligible_above = eligible & above;
    assign winner = (eligible_above != '0) ? lowest(eligible_above) : lowest(eligible);

    always_comb begin
      winner_header = '0;
      for (int index = 0; index < BUFFERS; index++) begin
        winner_header = winner_header | (header[index] & {BEAT_BITS{winner[index]}});
      end
    end

    always_ff @(posedge clk_half) begin
      if (!rst_n) begin
        select[group] <= '0;
        arrival_valid[group] <= 1'b0;
        above <= '0;
      end else begin
        select[group] <= winner;
        arrival_valid[group] <= (winner != '0);
        if (winner != '0) begin
          above <= above_of(winner);
        end
      end
    end

    always_ff @(posedge clk_half) begin
      arrival_source[group] <= winner_header[SRC_LSB +: PEER_BITS];
      arrival_seq_high[group] <= winner_header[SEQ_LSB+1 +: SEQ_BITS-1];
      arrival_session[group] <= winner_header[SESSION_LSB +: SESSION_BITS];
      arrival_restart[group] <= winner_header[RESTART_BIT];
    end

    // WRITE PORT
    // The slices are clk_core flops held since the flit completed; they
    // reach the bank pins within one clk_core period of the write edge.
    always_comb begin
      group_write_data[group] = '0;
      for (int index = 0; index < BUFFERS; index++) begin
        group_write_data[group] = group_write_data[group] | (flit[index] & {FLIT_BITS{select[group][index]}});
      end
    end

    // The group is the parity, so bit 0 of the number needs no register
    assign arrival_seq[group] = {arrival_seq_high[group], 1'(group)};

    assign group_write_address[group] = {arrival_source[group], arrival_seq[group][2:1]};
    assign group_write_enable[group] = arrival_valid[group] & arrival_accept[group];
  end

endmodule
