`timescale 1ns/1ps
module reset_known_tb;

  localparam int RESET_NS = 400;
  localparam int WATCH_CYCLES = 512;

  // CLOCKS
  // clk_core at 941 ps as 470 and 471 ps halves, pclk at 10 ns
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  always #5 pclk = ~pclk;

  // Every register starts unknown, and every input is idle and known.
`ifdef KNOWN_TOP
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [23:0] scan_out;
  logic [3:0] tx_valid;
  logic [3:0] tx_sof;
  logic [3:0] lane_clock;
  logic fab_clk;
  logic fab_tx_ready;
  logic fab_rx_valid;
  logic fab_rtx_valid;
  logic apb_pready;
  logic apb_pslverr;

  rlb_top dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .phy0_rx_data('0),
    .phy0_rx_valid(1'b0),
    .phy0_rx_sof(1'b0),
    .phy0_tx_valid(tx_valid[0]),
    .phy0_tx_sof(tx_sof[0]),
    .phy0_clk(lane_clock[0]),
    .phy1_rx_data('0),
    .phy1_rx_valid(1'b0),
    .phy1_rx_sof(1'b0),
    .phy1_tx_valid(tx_valid[1]),
    .phy1_tx_sof(tx_sof[1]),
    .phy1_clk(lane_clock[1]),
    .phy2_rx_data('0),
    .phy2_rx_valid(1'b0),
    .phy2_rx_sof(1'b0),
    .phy2_tx_valid(tx_valid[2]),
    .phy2_tx_sof(tx_sof[2]),
    .phy2_clk(lane_clock[2]),
    .phy3_rx_data('0),
    .phy3_rx_valid(1'b0),
    .phy3_rx_sof(1'b0),
    .phy3_tx_valid(tx_valid[3]),
    .phy3_tx_sof(tx_sof[3]),
    .phy3_clk(lane_clock[3]),
    .fab_clk(fab_clk),
    .fab_tx_valid(1'b0),
    .fab_tx_data('0),
    .fab_tx_ready(fab_tx_ready),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_ready(1'b1),
    .fab_rtx_valid(fab_rtx_valid),
    .fab_rtx_ready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ring_in('0)
  );

  // Control outputs of the top and of each partition as it stands in the top
  function automatic string first_unknown();
    if ($isunknown(fab_tx_ready)) return "fab_tx_ready";
    if ($isunknown(fab_rx_valid)) return "fab_rx_valid";
    if ($isunknown(fab_rtx_valid)) return "fab_rtx_valid";
    if ($isunknown(fab_clk)) return "fab_clk";
    if ($isunknown(apb_pready)) return "apb_pready";
    if ($isunknown(apb_pslverr)) return "apb_pslverr";
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(tx_valid[lane])) return $sformatf("phy%0d_tx_valid", lane);
      if ($isunknown(tx_sof[lane])) return $sformatf("phy%0d_tx_sof", lane);
      if ($isunknown(lane_clock[lane])) return $sformatf("phy%0d_clk", lane);
    end
    if ($isunknown(dut.u_port0.rx_valid) || $isunknown(dut.u_port0.rx_last)) return "u_port0.rx_valid or rx_last";
    if ($isunknown(dut.u_port1.rx_valid) || $isunknown(dut.u_port1.rx_last)) return "u_port1.rx_valid or rx_last";
    if ($isunknown(dut.u_port2.rx_valid) || $isunknown(dut.u_port2.rx_last)) return "u_port2.rx_valid or rx_last";
    if ($isunknown(dut.u_port3.rx_valid) || $isunknown(dut.u_port3.rx_last)) return "u_port3.rx_valid or rx_last";
    if ($isunknown(dut.u_port0.tx_level)) return "u_port0.tx_level";
    if ($isunknown(dut.u_port1.tx_level)) return "u_port1.tx_level";
    if ($isunknown(dut.u_port2.tx_level)) return "u_port2.tx_level";
    if ($isunknown(dut.u_port3.tx_level)) return "u_port3.tx_level";
    if ($isunknown({dut.u_port0.stat_rx_frame_error, dut.u_port0.stat_rx_overflow})) return "u_port0.stat_*";
    if ($isunknown({dut.u_port1.stat_rx_frame_error, dut.u_port1.stat_rx_overflow})) return "u_port1.stat_*";
    if ($isunknown({dut.u_port2.stat_rx_frame_error, dut.u_port2.stat_rx_overflow})) return "u_port2.stat_*";
    if ($isunknown({dut.u_port3.stat_rx_frame_error, dut.u_port3.stat_rx_overflow})) return "u_port3.stat_*";
    return "";
  endfunction

  // RESETS
  // Both reset pins are low from the start and rise together.
  task automatic release_resets();
    #(RESET_NS);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask
`else
  logic rst_n = 1'b0;
  logic div_rst_n = 1'b0;
  logic [3:0] scan_out;
  logic clk_phy;
  logic phy_tx_valid;
  logic phy_tx_sof;
  logic rx_valid;
  logic rx_last;
  logic [4:0] tx_level;
  logic [1:0] stat;

  // The top's lane buffer returns the divider output as the partition's clk_phy
  rlb_port dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .div_rst_n(div_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .clk_phy_out(clk_phy),
    .clk_phy(clk_phy),
    .phy_rx_data('0),
    .phy_rx_valid(1'b0),
    .phy_rx_sof(1'b0),
    .phy_tx_data(),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_sof(phy_tx_sof),
    .rx_valid(rx_valid),
    .rx_data(),
    .rx_last(rx_last),
    .rx_crc_bad(),
    .rx_ready(1'b1),
    .tx_valid(1'b0),
    .tx_data('0),
    .tx_last(1'b0),
    .tx_seq('0),
    .tx_restart(1'b0),
    .tx_level(tx_level),
    .cfg_node('0),
    .cfg_session('0),
    .stat_rx_frame_error(stat[0]),
    .stat_rx_overflow(stat[1])
  );

  function automatic string first_unknown();
    if ($isunknown(clk_phy)) return "clk_phy_out";
    if ($isunknown(phy_tx_valid)) return "phy_tx_valid";
    if ($isunknown(phy_tx_sof)) return "phy_tx_sof";
    if ($isunknown(rx_valid)) return "rx_valid";
    if ($isunknown(rx_last)) return "rx_last";
    if ($isunknown(tx_level)) return "tx_level";
    if ($isunknown(stat[0])) return "stat_rx_frame_error";
    if ($isunknown(stat[1])) return "stat_rx_overflow";
    return "";
  endfunction

  // RESETS
  // As the top's sequencer leaves reset: the divider reset rises first and the domain
  // reset eight clk_core cycles after it.
  task automatic release_resets();
    #(RESET_NS);
    @(posedge clk_core);
    #0.1;
    div_rst_n = 1'b1;
    repeat (8) @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
  endtask
`endif

  // WATCH
  // Sampled in the middle of each clk_core cycle. The figure is the number of clk_core
  // cycles after the last reset pin rises until every control output is known for good.
  int limit;
  int cycle = 0;
  int released_at = -1;
  int last_unknown = -1;
  string last_name = "";
  string name;

  always @(negedge clk_core) begin
    name = first_unknown();
    if (name != "") begin
      last_unknown = cycle;
      last_name = name;
      if (released_at >= 0 && cycle - released_at == limit) begin
        $display("KNOWN first unknown output %0d cycles after reset: %s", limit, name);
      end
    end
    cycle++;
  end

  // A run that outlasts its reset and watch window ends as a failure
  initial begin
    #(RESET_NS + 2 * WATCH_CYCLES);
    $fatal(1, "KNOWN FAIL: the run did not end");
  end

  initial begin
    int known_after;

    if (!$value$plusargs("limit=%d", limit)) begin
      $fatal(1, "KNOWN needs +limit");
    end
    release_resets();
    @(negedge clk_core);
    released_at = cycle;
    repeat (WATCH_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;

    known_after = (last_unknown < released_at) ? 0 : last_unknown + 1 - released_at;
    if (last_unknown >= 0 && last_unknown < released_at) begin
      $display("KNOWN every control output known %0d cycles before the resets ended", released_at - last_unknown - 1);
    end
    if (last_unknown >= released_at) begin
      $display("KNOWN last unknown output %s, %0d cycles after reset", last_name, last_unknown - released_at);
    end
    $display("KNOWN cycles to known outputs %0d, limit %0d, watched %0d", known_after, limit, WATCH_CYCLES);
    if (known_after > limit || last_unknown == cycle - 1) begin
      $error("KNOWN FAIL: %s still unknown after %0d clk_core cycles", last_name, known_after);
    end else begin
      $display("KNOWN PASS");
    end
    $finish;
  end

endmodule
