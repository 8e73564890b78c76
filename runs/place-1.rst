place-1: first placement of both levels
=======================================

The outline plan, floorplans, power grids, scan swap, timing-driven global
placement, chains by location and legalization ran at both levels. The
partition used the complete partition RTL. The top used an incomplete
netlist (receive datapath files missing from its list and a stand-in for
``reorder``), so its figures were estimates and are superseded by top-place.

.. list-table::
   :header-rows: 1

   * - Figure
     - rlb_port
     - rlb_top (estimate)
   * - Die
     - 65.0 x 49.7 um
     - 267.8 x 133.9 um
   * - Utilization planned, placed
     - 57.2%, 57.2%
     - 50.9%, 56.8%
   * - Worst setup slack, placed, SS
     - clk_core +135.7, clk_phy +813.9
     - clk_core +151, clk_half +204
   * - Scan chains
     - 4 of 856 or 857 flops
     - 7 of 1,848 or 1,849, pclk chain 96
   * - Stage checks
     - 0 faults
     - 42 unconstrained endpoints

The band above the partitions (design review row 1) was judged on the top's
first global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Band height from the track count
     - 51.8 um
   * - Band height from area at 52% and the 2:1 shape
     - 81.0 um
   * - Wires across the busiest cut, free tracks
     - 1,944 of 3,239 (60%), M6 70%
   * - Overflow in the band and on the die
     - 0 and 0

Area, not tracks, sets the band height. The wire count includes the band's
local nets, so it lies above the planned 1,056 crossing wires.

.. image:: images/top-place-4.png
   :width: 600

The picture is from top-place-4, with the same floorplan. The place stage draws
rows over the cells, so only the partitions, the bank columns and the grid show.
