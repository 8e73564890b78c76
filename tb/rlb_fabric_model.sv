module rlb_fabric_model (
  input  logic         fab_clk,
  output logic         tx_valid,
  output logic [511:0] tx_data,
  input  logic         tx_ready,
  input  logic         rx_valid,
  input  logic [511:0] rx_data,
  output logic         rx_ready,
  input  logic         rtx_valid,
  input  logic [4:0]   rtx_peer,
  input  logic [11:0]  rtx_seq,
  input  logic [3:0]   rtx_session,
  output logic         rtx_ready
);

  import rlb_model_pkg::*;
  import rlb_tb_pkg::*;

  flit_t       current;
  bit          current_valid;
  bit          rx_ready_history [3];
  bit          rtx_ready_history [3];
  bit          next_ready;

  initial begin
    tx_valid = 1'b0;
    tx_data = '0;
    rx_ready = 1'b1;
    rtx_ready = 1'b1;
    current = '0;
    current_valid = 1'b0;
    foreach (rx_ready_history[index]) begin
      rx_ready_history[index] = 1'b1;
      rtx_ready_history[index] = 1'b1;
    end
  end

  function automatic logic [4:0] pick_destination();
    if (fab_tx_destinations.size() == 0) begin
      return 5'd1;
    end
    return fab_tx_destinations[$urandom_range(fab_tx_destinations.size() - 1)];
  endfunction

  // Outputs are judged only once the power-up reset has acted
  always @(posedge fab_clk) begin
    half_cycle++;

    // OUTPUTS KNOWN
    if (outputs_armed && !core_shadow
        && ($isunknown(tx_ready) || $isunknown(rx_valid) || $isunknown(rtx_valid))) begin
      fail("fabric valid or ready output unknown");
    end

    // FLITS TO SEND
    // No transfer while the core is in reset, once the reset has had time to reach spray
    if (tx_ready === 1'b1 && core_in_reset && core_cycle > core_reset_fall + SHADOW_CYCLES) begin
      fail("fab_tx_ready high while the core is in reset");
    end
    if (outputs_armed && current_valid && tx_ready === 1'b1) begin
      fab_tx_count++;
      tx.on_accept(current);
      if (core_in_reset) begin
        tx.lost[tx.tag_of(current)] = core_cycle;
      end
      current_valid = 1'b0;
    end
    if (!current_valid) begin
      if (fab_tx_queue.size() != 0) begin
        current = fab_tx_queue.pop_front();
        current_valid = 1'b1;
      end else if (fab_tx_generate) begin
        current = fabric_flit(pick_destination());
        current_valid = 1'b1;
      end
    end
    tx_valid <= current_valid;
    tx_data <= current;

    // RECEIVED FLITS
    // Ready is registered at the pin: every valid cycle is a transfer, and valid may be 1 only
    // if ready was 1 two cycles earlier.
    if (outputs_armed && rx_valid === 1'b1) begin
      if (!rx_ready_history[2]) begin
        fail("fab_rx_valid without fab_rx_ready two cycles earlier");
      end
      if (core_in_reset && core_cycle > core_reset_fall + SHADOW_CYCLES) begin
        fail("fab_rx_valid high while the core is in reset");
      end
      fab_rx_count++;
      last_delivery_cycle = core_cycle;
      rx.on_delivery(rx_data);
    end
    next_ready = !fab_rx_hold_low;
    if (fab_rx_pulse_period > 0 && (half_cycle % fab_rx_pulse_period) == 0) begin
      next_ready = 1'b0;
    end
    rx_ready_history[2] = rx_ready_history[1];
    rx_ready_history[1] = rx_ready_history[0];
    rx_ready_history[0] = next_ready;
    rx_ready <= next_ready;

    // RETRANSMIT REQUESTS
    if (outputs_armed && rtx_valid === 1'b1) begin
      if (!rtx_ready_history[2]) begin
        fail("fab_rtx_valid without fab_rtx_ready two cycles earlier");
      end
      if (core_in_reset && core_cycle > core_reset_fall + SHADOW_CYCLES) begin
        fail("fab_rtx_valid high while the core is in reset");
      end
      serve_request(int'(rtx_peer), rtx_seq, rtx_session);
    end
    rtx_ready_history[2] = rtx_ready_history[1];
    rtx_ready_history[1] = rtx_ready_history[0];
    rtx_ready_history[0] = !fab_rtx_hold_low;
    rtx_ready <= !fab_rtx_hold_low;
  end

endmodule
