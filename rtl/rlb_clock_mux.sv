// Static clock select built from kit cells, so its output pin can be named.
module rlb_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // SELECT INVERTER
  INVx1_ASAP7_75t_R u_inv (
    .A (sel),
    .Y (sel_n)
  );

  // clk_out = clk_a when sel is 0, clk_b when sel is 1
  AO22x1_ASAP7_75t_R u_ao (
    .A1 (clk_a),
    .A2 (sel_n),
    .B1 (clk_b),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
