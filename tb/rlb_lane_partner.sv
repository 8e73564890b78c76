module rlb_lane_partner (
  input  logic [1:0]   lane,
  input  logic         phy_clk,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  output logic         rx_sof,
  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_sof
);

  import rlb_model_pkg::*;
  import rlb_tb_pkg::*;

  lane_item_t   item;
  flit_t        on_wire;
  bit           second_word;
  bit           item_shadow;
  bit           item_dead;
  int           idle;
  logic [255:0] held_word0;
  bit           have_word0;

  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    second_word = 1'b0;
    item_shadow = 1'b0;
    idle = 0;
    have_word0 = 1'b0;
  end

  // SEND TO THE BLOCK
  // One PHY word per edge: word 0 with sof, then word 1, then the next item or idle.
  always @(posedge phy_clk) begin
    if (second_word) begin
      rx_valid <= 1'b1;
      rx_sof <= 1'b0;
      rx_data <= on_wire[511:256];
      second_word = 1'b0;
      // Word 0 fell while the block was surely in reset, so the flit must never reach the fabric
      if (item_dead) begin
        rx.ignored.push_back(on_wire);
      end
      rx.on_lane_arrival(int'(lane), item.flit, item.corrupt, item_shadow || core_shadow);
    end else if (idle > 0) begin
      idle--;
      rx_valid <= 1'b0;
      rx_sof <= 1'b0;
    end else if (!lane_hold[lane] && lane_queue[lane].size() != 0) begin
      item = lane_queue[lane].pop_front();
      if (item.gap > 0) begin
        idle = item.gap - 1;
        item.gap = 0;
        lane_queue[lane].push_front(item);
        rx_valid <= 1'b0;
        rx_sof <= 1'b0;
      end else begin
        on_wire = item.flit;
        if (item.corrupt) begin
          on_wire[100] = ~on_wire[100];
        end
        item_shadow = core_shadow;
        item_dead = core_dead;
        lane_item_cycle[lane] = core_cycle;
        if (item.noise) begin
          if (rx.exact && !rx.model.rx_mask[lane]) begin
            fail($sformatf("bench drove noise on lane %0d, which is in service", lane));
          end
          rx_valid <= 1'b1;
          rx_sof <= 1'($urandom());
          rx_data <= on_wire[255:0];
        end else if (item.orphan) begin
          rx_valid <= 1'b1;
          rx_sof <= 1'b0;
          rx_data <= on_wire[511:256];
          rx.on_partition_loss(int'(lane), core_shadow);
        end else begin
          rx_valid <= 1'b1;
          rx_sof <= 1'b1;
          rx_data <= on_wire[255:0];
          lane_word0_cycle[lane] = core_cycle;
          // A word 0 alone is cut by the next cycle and reaches the top as a CRC error
          if (item.truncate) begin
            rx.on_truncated(int'(lane), item.flit, core_shadow);
          end else begin
            second_word = 1'b1;
          end
        end
      end
    end else begin
      rx_valid <= 1'b0;
      rx_sof <= 1'b0;
    end
  end

  // RECEIVE FROM THE BLOCK
  // Word 1 must follow word 0 in the next lane cycle.
  always @(posedge phy_clk) begin
    if (outputs_armed && !core_shadow && ($isunknown(tx_valid) || (tx_valid && $isunknown(tx_sof)))) begin
      fail($sformatf("lane %0d transmit valid or sof unknown", lane));
    end
    if (tx_valid === 1'b1 && core_in_reset && core_cycle > core_reset_fall + SHADOW_CYCLES) begin
      fail($sformatf("lane %0d transmits while the core is in reset", lane));
    end
    if (!outputs_armed) begin
      have_word0 = 1'b0;
    end else if (have_word0) begin
      have_word0 = 1'b0;
      if (tx_valid === 1'b1 && tx_sof === 1'b0) begin
        tx.on_lane_flit(lane, {tx_data, held_word0});
      end else begin
        tx.on_frame_error(lane, "word 0 not followed by word 1");
      end
    end else if (tx_valid === 1'b1 && tx_sof === 1'b1) begin
      held_word0 = tx_data;
      have_word0 = 1'b1;
    end else if (tx_valid === 1'b1) begin
      tx.on_frame_error(lane, "word 1 without word 0");
    end
  end

endmodule
