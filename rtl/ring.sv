// One 384-bit stage of the NoC ring segment, placed as a column at a die edge.
module ring
  import rlb_pkg::*;
(
  input  logic                 clk_core,
  input  logic [RING_BITS-1:0] ring_d,
  output logic [RING_BITS-1:0] ring_q
);

  always_ff @(posedge clk_core) begin
    ring_q <= ring_d;
  end

endmodule
