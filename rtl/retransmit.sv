// Retransmit request queue from gap timeouts to the fab_rtx port.
module retransmit
  import rlb_pkg::*;
(
  input  logic                                 clk_half,
  input  logic                                 rst_n,
  input  logic [NUM_PEERS-1:0]                 timeout,
  input  logic [NUM_PEERS-1:0][SEQ_BITS-1:0]   timeout_seq,
  input  logic [NUM_PEERS-1:0][SESSION_BITS-1:0] timeout_session,
  output logic                                 fab_rtx_valid,
  output logic [PEER_FIELD-1:0]                fab_rtx_peer,
  output logic [SEQ_BITS-1:0]                  fab_rtx_seq,
  output logic [SESSION_BITS-1:0]              fab_rtx_session,
  input  logic                                 fab_rtx_ready,
  output logic                                 rtx_event
);

  // The queue holds at most one request per source. The timeouts of one
  // cycle form a batch, batches are numbered in arrival order and leave
  // oldest first, lowest source first within a batch. At most NUM_PEERS
  // batches are queued, so twice that range tells every batch apart.
  localparam int BATCH_BITS = PEER_BITS + 1;

  logic                                  ready;
  logic [NUM_PEERS-1:0]                  queued;
  logic [NUM_PEERS-1:0][BATCH_BITS-1:0]  batch;
  logic [NUM_PEERS-1:0][SEQ_BITS-1:0]    request_seq;
  logic [NUM_PEERS-1:0][SESSION_BITS-1:0] request_session;
  logic [BATCH_BITS-1:0]                 head_batch;
  logic [BATCH_BITS-1:0]                 tail_batch;
  logic [NUM_PEERS-1:0]                  arriving;
  logic [NUM_PEERS-1:0]                  head_match;
  logic [NUM_PEERS-1:0]                  chosen;
  logic [NUM_PEERS-1:0]                  head_below;     // a head request at a lower source
  logic [PEER_BITS-1:0]                  chosen_source;
  logic [SEQ_BITS-1:0]                   chosen_seq;
  logic [SESSION_BITS-1:0]               chosen_session;
  logic                                  send;

  // READY PIN REGISTER
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= fab_rtx_ready;
    end
  end

  // ENQUEUE
  assign arriving = timeout & ~queued;

  // LOWEST SOURCE OF THE HEAD BATCH
  always_comb begin
    for (int source = 0; source < NUM_PEERS; source++) begin
      head_match[source] = queued[source] & (batch[source] == head_batch);
    end
  end

  // The lowest source is found by an OR over the sources below each one, and
  // its number and request are taken by a one-hot select, which keeps the
  // carry of an incrementer and a binary index off the output registers
  always_comb begin
    head_below[0] = 1'b0;
    for (int source = 1; source < NUM_PEERS; source++) begin
      head_below[source] = head_below[source-1] | head_match[source-1];
    end
  end

  assign chosen = head_match & ~head_below;
  assign send = ready & (head_match != '0);

  always_comb begin
    chosen_source = '0;
    chosen_seq = '0;
    chosen_session = '0;
    for (int source = 0; source < NUM_PEERS; source++) begin
      if (chosen[source]) begin
        chosen_source = chosen_source | PEER_BITS'(source);
        chosen_seq = chosen_seq | request_seq[source];
        chosen_session = chosen_session | request_session[source];
      end
    end
  end

  // QUEUE STATE
  // The head batch steps on once it has no source left, and snaps to the
  // tail when the queue is empty.
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      queued <= '0;
      head_batch <= '0;
      tail_batch <= '0;
    end else begin
      queued <= (queued & ~(chosen & {NUM_PEERS{send}})) | arriving;
      if (arriving != '0) begin
        tail_batch <= tail_batch + BATCH_BITS'(1);
      end
      if (queued == '0) begin
        head_batch <= tail_batch;
      end else if (head_match == '0) begin
        head_batch <= head_batch + BATCH_BITS'(1);
      end
    end
  end

  // A source's request registers follow their inputs while it is not queued
  // and hold from the edge that queues it, which stores the same values as
  // loading on the timeout alone. The timeout then reaches only the queued
  // flags and the tail, and not the enables of every request register.
  always_ff @(posedge clk_half) begin
    for (int source = 0; source < NUM_PEERS; source++) begin
      if (!queued[source]) begin
        batch[source] <= tail_batch;
        request_seq[source] <= timeout_seq[source];
        request_session[source] <= timeout_session[source];
      end
    end
  end

  // OUTPUT REGISTERS
  // A request is shown only in a cycle whose fab_rtx_ready was 1 two
  // cycles before, and every request shown is a transfer.
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      fab_rtx_valid <= 1'b0;
    end else begin
      fab_rtx_valid <= send;
    end
  end

  always_ff @(posedge clk_half) begin
    if (send) begin
      fab_rtx_peer <= PEER_FIELD'(chosen_source);
      fab_rtx_seq <= chosen_seq;
      fab_rtx_session <= chosen_session;
    end
  end

  assign rtx_event = fab_rtx_valid;

endmodule
