module rlb_tb_port_checks (
  input logic        clk_core,
  input logic        rst_n,
  input logic        tx_valid,
  input logic [63:0] tx_data,
  input logic        tx_last,
  input logic [4:0]  tx_level
);

  import rlb_model_pkg::*;
  import rlb_tb_pkg::*;

  string  path;
  int     port;
  longint cycle;
  int     beats;
  longint tag;
  bit     previous_valid;

  // The port number comes from the instance name u_port0 to u_port3
  initial begin
    path = $sformatf("%m");
    port = -1;
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_port") begin
        port = int'(path[index + 6]) - int'("0");
      end
    end
    if (port < 0 || port >= LANES) begin
      fail($sformatf("boundary checker at %s finds no port number", path));
    end
    boundary_bound = 1'b1;
    cycle = 0;
    beats = 0;
    previous_valid = 1'b0;
  end

  // Cycles are counted as the testbench counts core_cycle
  always @(posedge clk_core) begin
    cycle++;
    if (port >= 0 && port < LANES) begin
      level_at[port][cycle] = byte'(tx_level);
    end

    // EIGHT BEATS A FLIT
    // Every flit from the top is eight beats on consecutive cycles, tx_last on the eighth
    // and only there
    if (rst_n !== 1'b1 || !outputs_armed) begin
      beats = 0;
      previous_valid = 1'b0;
    end else begin
      assert (!$isunknown(tx_valid) && !(tx_valid && $isunknown(tx_last)))
        else fail($sformatf("port %0d: tx_valid or tx_last unknown", port));
      if (tx_valid === 1'b1) begin
        if (beats == 0) begin
          tag = longint'(tx_data[63:36]);
        end else begin
          assert (previous_valid)
            else fail($sformatf("port %0d: beat %0d of a flit after an idle cycle", port, beats));
        end
        beats++;
        if (tx_last === 1'b1) begin
          assert (beats == 8)
            else fail($sformatf("port %0d: short flit, tx_last on beat %0d", port, beats - 1));
          tx.on_boundary_last(tag, cycle);
          beats = 0;
        end else begin
          assert (beats < 8)
            else fail($sformatf("port %0d: eight beats without tx_last", port));
          if (beats >= 8) begin
            beats = 0;
          end
        end
      end else begin
        assert (tx_last !== 1'b1)
          else fail($sformatf("port %0d: tx_last without tx_valid", port));
        assert (beats == 0)
          else fail($sformatf("port %0d: flit stopped after %0d beats", port, beats));
        beats = 0;
      end
      previous_valid = (tx_valid === 1'b1);
    end
  end

endmodule

bind rlb_port rlb_tb_port_checks u_tb_port_checks (
  .clk_core (clk_core),
  .rst_n    (rst_n),
  .tx_valid (tx_valid),
  .tx_data  (tx_data),
  .tx_last  (tx_last),
  .tx_level (tx_level)
);
