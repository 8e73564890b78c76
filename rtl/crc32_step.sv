// CRC-32 remainder update over one data word, least significant bit first.
module crc32_step
  import rlb_pkg::*;
#(
  parameter int WIDTH = BEAT_BITS
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam int INPUTS = WIDTH + 32;

  // Each output bit is the parity of a fixed set of input bits. The sets are
  // found here by stepping the register for one input bit at a time, and the
  // parity is written as one reduction per bit so that it builds as a
  // balanced tree rather than the 64-step chain of the serial form.
  function automatic logic [31:0][INPUTS-1:0] parity_sets();
    logic [31:0][INPUTS-1:0] sets;
    logic [31:0]             remainder;
    logic [INPUTS-1:0]       word;
    sets = '0;
    for (int position = 0; position < INPUTS; position++) begin
      word = '0;
      word[position] = 1'b1;
      remainder = word[31:0];
      for (int index = 0; index < WIDTH; index++) begin
        remainder = (remainder >> 1) ^ (CRC_POLY_REFLECTED & {32{remainder[0] ^ word[32 + index]}});
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        sets[bit_index][position] = remainder[bit_index];
      end
    end
    return sets;
  endfunction

  localparam logic [31:0][INPUTS-1:0] PARITY_SETS = parity_sets();

  // PARITY PER OUTPUT BIT
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_out[bit_index] = ^({data, crc_in} & PARITY_SETS[bit_index]);
    end
  end

endmodule
