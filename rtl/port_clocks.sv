// Lane clock divider by four, with the scan bypass onto clk_core.
module port_clocks (
  input  logic       clk_core,
  input  logic       div_rst_n,
  input  logic       test_mode,
  output logic       clk_phy_out,
  output logic [1:0] phase
);

  logic       divider_run;
  logic [1:0] count;
  logic       divided;

  // DIVIDER RESET PIN REGISTER
  always_ff @(posedge clk_core) begin
    divider_run <= div_rst_n;
  end

  // DIVIDE BY FOUR
  // The output rises on the first edge that sees divider_run high, so count
  // is 1 in every clk_core cycle that follows a clk_phy rising edge.
  always_ff @(posedge clk_core) begin
    if (!divider_run) begin
      count <= 2'd0;
      divided <= 1'b0;
    end else begin
      count <= count + 2'd1;
      divided <= ~count[1];
    end
  end

  assign phase = count;

  // SCAN BYPASS
  rlb_clock_mux u_clock_mux (
    .clk_a   (divided),
    .clk_b   (clk_core),
    .sel     (test_mode),
    .clk_out (clk_phy_out)
  );

endmodule
