port-route: the partition from placement to GDS
===============================================

The partition's clock tree, repair, routing, fill, GDS merge, abstract and
timing views were built and judged with the sign-off groups slack, clocks,
electrical, sdc, constrained and exceptions (and placement, routing and grid
in runs 5 to 9).

Run 1 built the stock tree with the divider at a leaf. The divided clock left
``clk_phy_out`` 369 ps after the clk_core pin against 135.7 ps allowed, and the
crossing registers of clk_core and clk_phy lay 117.9 ps apart against 80. We
moved the divider's output flop and the clock select's bypass onto the
clk_core pin's net, ahead of the tree, gave them faster cells, and put delay
buffers ahead of the clk_core root until the crossing registers came within
reach.

Runs 5 and 6 were the first routed ones judged by sign-off::

  port_buffers: 3 ports meet logic with no buffer or pad between:
  clk_phy_out, rx_ready, tx_valid
  hold/func/FF: -0.020394 ns ... scan_in[0] to u_rx_skid.rx_data[1]$_DFF_P_/SI;
  95 of 6886 endpoints miss

Port buffers fixed the first. Runs 7 to 9 moved hold padding off the port
paths and limited the delay buffers to two, since each adds to the derated
clock path of every port. Run 9 still failed hold on 89 top-facing inputs by
17.9 ps at FF, with 6 to 24 ps of setup left at SS on the same paths. The
partition's hold window (620 ps max, -70 ps min) was too narrow for both. Run 9
also failed ``clk_phy_out`` in shift mode at every corner, because the shift
constraints timed it as clk_core data with a 5 ns output delay.

For run 11 we moved 25 ps of the hold window to the top, which now keeps its
outputs to the partitions 25 ps past its clock-to-output (minimum input delay
-45 ps), and gave ``clk_phy_out`` its own shift budget from the clk_core pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 9
     - Run 11
   * - Setup WNS, func SS (sign-off)
     - +8.9
     - +5.8
     - +4.3
   * - Worst hold (sign-off)
     - -20.6 FF
     - -17.9 FF
     - +6.2
   * - Slack items passed
     - 23 of 30
     - 23 of 30
     - 30 of 30
   * - Overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells, cell area
     - 11,926, 2,098.3 um2
     - 12,225, 2,118.7 um2
     - 2,116 um2
   * - Utilization
     - 68.0%
     - 68.8%
     - 69%
   * - clk_core mean arrival and skew, SS
     - not kept
     - 215.5, 6.4
     - 200.4, 9.1
   * - Crossing pairs, largest gap, SS and FF
     - not kept
     - 47.2, 25.8
     - 63.0, 35.9

Run 11 sign-off excerpt::

  PASS  electrical   13 of 13 items passed, 142 s
  PASS  slack        30 of 30 items passed, 142 s
  PASS  clocks       16 of 16 items passed, 272 s
  PASS  sdc          21 of 21 items passed, 274 s
  figures: period_ns=0.941 setup_slack_ns=0.00428 hold_slack_ns=0.006213

.. image:: images/port-route-11.png
   :width: 400

Open after run 11:

- Utilization is 69% against the specification's 58%. The 3,800 hold buffers
  come from the narrow hold window on every top-facing port and PHY input.
- The hold window moved to the top must be met by the top's tree and repair,
  and flat timing must confirm it.
- DRC, LVS, power, IR drop and the function checks on the routed netlist have
  not been run.
