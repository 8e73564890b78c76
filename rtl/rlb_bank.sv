// One receive bank: the register file macro that suits the number of peers.
module rlb_bank
  import rlb_pkg::*;
(
  input  logic                      wclk,
  input  logic                      we,
  input  logic [BANK_ADDR_BITS-1:0] waddr,
  input  logic [BEAT_BITS-1:0]      wdata,
  input  logic                      rclk,
  input  logic                      re,
  input  logic [BANK_ADDR_BITS-1:0] raddr,
  output logic [BEAT_BITS-1:0]      rdata
);

  // A flit is written whole, so every mask bit is set
  localparam logic [BEAT_BITS-1:0] FULL_MASK = '1;

  if (NUM_PEERS == 16) begin : g_words64
    fakeregfile_64x64 u_macro (
      .wclk      (wclk),
      .rclk      (rclk),
      .wen_in    (we),
      .ren_in    (re),
      .waddr_in  (waddr),
      .raddr_in  (raddr),
      .wdata_in  (wdata),
      .wmask_in  (FULL_MASK),
      .rdata_out (rdata)
    );
  end else begin : g_words128
    fakeregfile_128x64 u_macro (
      .wclk      (wclk),
      .rclk      (rclk),
      .wen_in    (we),
      .ren_in    (re),
      .waddr_in  (waddr),
      .raddr_in  (raddr),
      .wdata_in  (wdata),
      .wmask_in  (FULL_MASK),
      .rdata_out (rdata)
    );
  end

endmodule
