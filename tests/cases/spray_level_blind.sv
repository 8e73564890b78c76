// Spray that takes the lowest free port whatever its tx_level, a choice that only the boundary checker judges.
module spray
  import rlb_pkg::*;
(
  input  logic                          clk_half,
  input  logic                          rst_n,
  input  logic                          rst_ahead_n,      // rst_n one cycle early
  input  logic                          fab_tx_valid,
  input  logic [FLIT_BITS-1:0]          fab_tx_data,
  output logic                          fab_tx_ready,
  input  logic [NUM_PORTS-1:0]          port_enable,
  input  logic [NUM_PORTS-1:0]          stage_free_now,   // stage can load at the coming edge
  input  logic [NUM_PORTS-1:0]          stage_free_soon,  // stage can load two edges later
  input  logic [NUM_PORTS-1:0][4:0]     stage_level,      // partition queue occupancy
  output logic [NUM_PORTS-1:0]          stage_load,
  output logic [FLIT_BITS-1:0]          flit_data,
  output logic [SEQ_BITS-1:0]           flit_seq,
  output logic                          flit_restart,
  output logic                          tx_flit_event
);

  localparam logic [SEQ_BITS-1:0] RESTART_NUMBERS = 12'd8;

  logic                                 input_valid;
  logic [FLIT_BITS-1:0]                 input_data;
  logic                                 ready_shown;
  logic                                 flit_valid;
  logic [NUM_PORTS-1:0]                 enable_now;
  logic [NUM_PORTS-1:0]                 enable_mid;
  logic [NUM_PORTS-1:0]                 enable_late;
  logic [NUM_PORTS-1:0]                 candidate;
  logic [NUM_PORTS-1:0]                 choice;
  logic [NUM_PORTS-1:0]                 spare;
  logic [2:0]                           spare_count;
  logic                                 ready_next;
  logic                                 dispatch;
  logic [PEER_BITS-1:0]                 dest;
  logic                                 resend;
  logic [NUM_PEERS-1:0][SEQ_BITS-1:0]   next_seq;
  logic [NUM_PEERS-1:0]                 wrapped;

  // FABRIC INPUT REGISTER
  always_ff @(posedge clk_half) begin
    input_valid <= fab_tx_valid;
    input_data <= fab_tx_data;
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      ready_shown <= 1'b0;
    end else begin
      ready_shown <= fab_tx_ready;
    end
  end

  assign flit_valid = input_valid & ready_shown & rst_n;
  assign flit_data = input_data;

  // PORT ENABLE VIEWS
  // A flit promised by fab_tx_ready loads two cycles after the promise, so
  // its port choice uses the enables that the promise was made with
  always_ff @(posedge clk_half) begin
    enable_now <= port_enable;
    enable_mid <= enable_now;
    enable_late <= enable_mid;
  end

  // LEAST-OCCUPIED FREE PORT
  assign candidate = stage_free_now & enable_late;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      choice[port] = candidate[port];
      for (int other = 0; other < NUM_PORTS; other++) begin
        if (other < port && candidate[other]) begin
          choice[port] = 1'b0;
        end
      end
    end
  end

  assign stage_load = choice & {NUM_PORTS{flit_valid}};
  assign dispatch = |stage_load;

  // READY
  // Ready is shown only when a stage is sure to be free for the flit two
  // edges later, after the flit loading now and the one that may be in the
  // input register next cycle have taken theirs
  assign spare = stage_free_soon & enable_now & ~stage_load;

  always_comb begin
    spare_count = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      spare_count = spare_count + {2'b00, spare[port]};
    end
  end

  assign ready_next = (spare_count > {2'b00, fab_tx_ready});

  // Ready falls a cycle ahead of the reset, so no transfer meets a unit in reset
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      fab_tx_ready <= 1'b0;
    end else begin
      fab_tx_ready <= ready_next & rst_ahead_n;
    end
  end

  // SEQUENCE NUMBERS
  assign dest = input_data[DEST_LSB +: PEER_BITS];
  assign resend = input_data[RESEND_BIT];
  assign flit_seq = resend ? input_data[SEQ_LSB +: SEQ_BITS] : next_seq[dest];
  assign flit_restart = (flit_seq < RESTART_NUMBERS) & ~wrapped[dest];

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      next_seq <= '0;
      wrapped <= '0;
    end else if (dispatch && !resend) begin
      next_seq[dest] <= next_seq[dest] + 1'b1;
      if (&next_seq[dest]) begin
        wrapped[dest] <= 1'b1;
      end
    end
  end

  // TRANSMIT COUNT
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      tx_flit_event <= 1'b0;
    end else begin
      tx_flit_event <= dispatch;
    end
  end

endmodule
