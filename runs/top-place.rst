top-place: the top's unconstrained endpoints and long paths
===========================================================

Run top-place-0 was the first placement of the complete top netlist. It
stopped at its stage check with 42 unconstrained endpoints::

  unconstrained endpoint fab_clk
  unconstrained endpoint phy0_clk
  unconstrained endpoint g_group[0].g_beat[0].u_bank.g_words128.u_macro/wclk
  unconstrained endpoint u_phy0_clock_buffer.u_buf/A
  unconstrained endpoint u_port0/stat_rx_flit
  unconstrained endpoint u_top_clocks.u_half_mux.u_ao/A1

The forwarded clock ports had no output delay. They now have a bound on their
arrival from the clk_core pin (fab_clk within 500 ps, ``phyN_clk`` within
714 ps). Three partition status outputs drove nothing, and were taken out of
the partition. The clock select inputs, the loop buffer inputs and the bank
``wclk`` pins are ends of clock paths with nothing to time, and sign-off's own
check did not count them; the flow's stage check now lists them as such. Once
these were fixed, ``rst_n`` and ``presetn`` showed up without an input delay
and got one, beside their maximum delay bound.

The long paths were then fixed in the RTL, one family at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core WNS
     - clk_half WNS
     - Hold WNS, TNS (before repair)
     - Cells
   * - top-place-0
     - none
     - +152.7
     - +25.6
     - not run
     - 42,045
   * - top-place-2
     - constraints only
     - +53.5
     - +66.8
     - -9.3, -7,083
     - 41,750
   * - top-place-3
     - event counts registered, assembly finish loaded ahead, round robins on masks
     - +120.4
     - +49.1
     - -9.9, -7,278
     - 40,075
   * - top-place-4
     - retransmit request registers load while not queued, one-hot head select
     - +186.1
     - +206.2
     - -9.8, -7,351
     - 39,933

Setup TNS was 0 in each run. About 50 ps of the run-to-run change comes from
placement alone. The testbench gave the same figures after each change
(1,000 flits per 1,000 clk_half cycles each way, receive latency 24 cycles).

Open after top-place-4:

- Utilization is 57.6% by the floorplan check against the specification's 52%.
  Timing-driven placement adds about 18% of the top's cell area in buffers, and
  the outline plan sizes the die from the synthesized area.
- No clock tree, hold repair, routing or shift-mode timing yet. The crossing
  paths must still absorb up to 80 ps of clk_core to clk_half skew.
