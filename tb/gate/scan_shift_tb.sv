`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
  localparam int PCLK_CHAIN = 7;
`else
  localparam int CHAINS = 4;
  localparam int PCLK_CHAIN = -1;
`endif
  localparam int MARKER_BITS = 64;
  localparam int MARGIN = 8;

  // CLOCKS
  // Every clock of shift mode runs at 10 ns in one phase, and each can be stopped low.
  logic tick = 1'b0;
  logic core_on = 1'b0;
  logic pclk_on = 1'b0;
  logic clk_core;
  logic pclk;

  always #5 tick = ~tick;
  assign clk_core = tick & core_on;
  assign pclk = tick & pclk_on;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DUT
`ifdef SCAN_TOP
  rlb_top dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy0_rx_data('0),
    .phy0_rx_valid(1'b0),
    .phy0_rx_sof(1'b0),
    .phy1_rx_data('0),
    .phy1_rx_valid(1'b0),
    .phy1_rx_sof(1'b0),
    .phy2_rx_data('0),
    .phy2_rx_valid(1'b0),
    .phy2_rx_sof(1'b0),
    .phy3_rx_data('0),
    .phy3_rx_valid(1'b0),
    .phy3_rx_sof(1'b0),
    .fab_tx_valid(1'b0),
    .fab_tx_data('0),
    .fab_rx_ready(1'b0),
    .fab_rtx_ready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .ring_in('0)
  );
`else
  logic clk_phy;

  // The top's lane buffer returns the divider output as the partition's clk_phy
  rlb_port dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .div_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_phy_out(clk_phy),
    .clk_phy(clk_phy),
    .phy_rx_data('0),
    .phy_rx_valid(1'b0),
    .phy_rx_sof(1'b0),
    .rx_ready(1'b0),
    .tx_valid(1'b0),
    .tx_data('0),
    .tx_last(1'b0),
    .tx_seq('0),
    .tx_restart(1'b0),
    .cfg_node('0),
    .cfg_session('0)
  );
`endif

  int max_length;
  int faults = 0;

  function automatic logic [MARKER_BITS-1:0] marker_of(int chain);
    logic [31:0] state = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
    logic [MARKER_BITS-1:0] bits;
    for (int index = 0; index < MARKER_BITS; index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[index] = state[0];
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  // SHIFT PASS
  // A flush of zeros shows each chain's polarity at scan_out. A marker that starts with
  // a one then shows its length, as the cycles until scan_out leaves the flush value,
  // and must arrive whole.
  task automatic shift_pass(string name, logic core_value, logic pclk_value, logic [CHAINS-1:0] checked);
    logic [CHAINS-1:0] flushed;
    logic [CHAINS-1:0] seen [];
    logic [MARKER_BITS-1:0] markers [CHAINS];
    int cycles = max_length + MARKER_BITS + MARGIN;

    @(negedge tick);
    core_on = core_value;
    pclk_on = pclk_value;
    scan_in = '0;
    repeat (max_length + MARGIN) @(negedge tick);
    #1;
    flushed = scan_out;

    for (int chain = 0; chain < CHAINS; chain++) begin
      markers[chain] = marker_of(chain);
    end
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tick);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < MARKER_BITS) ? markers[chain][cycle] : 1'b0;
      end
      #1;
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int unknown = -1;
      int wrong = -1;
      if (!checked[chain]) begin
        continue;
      end
      if ($isunknown(flushed[chain])) begin
        $display("SCAN %s chain %0d FAIL scan_out unknown after %0d cycles of flush", name, chain, max_length + MARGIN);
        faults++;
        continue;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][chain]) && unknown < 0) begin
          unknown = cycle;
        end
        if (seen[cycle][chain] !== flushed[chain] && length < 0) begin
          length = cycle;
        end
      end
      if (unknown >= 0) begin
        $display("SCAN %s chain %0d FAIL scan_out unknown %0d cycles after the marker entered", name, chain, unknown);
        faults++;
        continue;
      end
      if (length < 0 || length + MARKER_BITS > cycles) begin
        $display("SCAN %s chain %0d FAIL marker not seen whole within %0d cycles", name, chain, cycles);
        faults++;
        continue;
      end
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
        if (seen[length + bit_index][chain] !== (markers[chain][bit_index] ^ flushed[chain]) && wrong < 0) begin
          wrong = bit_index;
        end
      end
      if (wrong >= 0) begin
        $display("SCAN %s chain %0d FAIL marker bit %0d wrong after %0d cycles", name, chain, wrong, length);
        faults++;
        continue;
      end
      $display("SCAN %s chain %0d length %0d inverted %0d", name, chain, length, flushed[chain]);
    end
  endtask

  // A run that outlasts its three passes ends as a failure
  initial begin
    #1;
    #(30 * (2 * max_length + MARKER_BITS + 4 * MARGIN));
    $fatal(1, "SCAN FAIL: the run did not end");
  end

  // PASSES
  // With one clock stopped, a chain that mixes clk_core and pclk flops loses the marker.
  initial begin
    static logic [CHAINS-1:0] every = '1;
    static logic [CHAINS-1:0] pclk_only = '0;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      $fatal(1, "SCAN needs +max_length");
    end
    if (PCLK_CHAIN >= 0) begin
      pclk_only[PCLK_CHAIN] = 1'b1;
    end

    shift_pass("all", 1'b1, 1'b1, every);
    if (PCLK_CHAIN >= 0) begin
      shift_pass("pclk", 1'b0, 1'b1, pclk_only);
      shift_pass("core", 1'b1, 1'b0, ~pclk_only);
    end

    $display("SCAN DONE %0d faults", faults);
    if (faults > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
