Runs
====

We keep one row for each run that decided something, failed ones included.
Slack is in ps at the slow corner (SS) unless the row says otherwise, setup
against the func constraints. Placed figures use ideal clocks. "Sign-off"
marks a figure read from a ``signoff run --only`` report, otherwise the figure
is the flow's own report. Every run used 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Worst hold
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - synth-1
     - both
     - synthesis
     - +16 (estimate, rlb_port), -19 (estimate, rlb_top)
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,884 and 41,694 cells
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - both
     - global placement, top global route
     - +135.7 (rlb_port), top on an incomplete netlist
     - 0
     - not run
     - 0
     - n/a
     - 57.2% (rlb_port)
     - `place-1 <place-1.rst>`_
   * - port-route-1
     - rlb_port
     - clock tree (stock)
     - -365
     - not kept
     - not kept
     - n/a
     - n/a
     - n/a
     - `port-route <port-route.rst>`_
   * - port-route-6
     - rlb_port
     - routed, GDS, views
     - +8.9 (sign-off)
     - 0
     - -20.6 FF (sign-off)
     - 0
     - 0 router
     - 11,926 cells, 2,098.3 um2
     - `port-route <port-route.rst>`_
   * - port-route-9
     - rlb_port
     - routed, GDS, views
     - +5.8 (sign-off)
     - 0
     - -17.9 FF (sign-off)
     - 0
     - 0 router
     - 12,225 cells, 2,118.7 um2
     - `port-route <port-route.rst>`_
   * - port-route-11
     - rlb_port
     - routed, GDS, views
     - +4.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 router
     - see record
     - `port-route <port-route.rst>`_
   * - port-signoff-1
     - rlb_port
     - whole sign-off on port-route-11
     - +4.3 (sign-off)
     - 0
     - +6.2 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 11,855 cells, 2,101.0 um2
     - `port-signoff-1 <port-signoff-1.rst>`_
   * - port-route-12
     - rlb_port
     - routed, GDS, views; drop 0.55%
     - +3.3 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - not run
     - see record
     - `port-signoff-1 <port-signoff-1.rst>`_
   * - port-signoff-2
     - rlb_port
     - whole sign-off on port-route-12, open on mutants only
     - +3.3 (sign-off)
     - 0
     - +4.5 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 11,845 cells, 2,100.3 um2
     - `port-signoff-2 <port-signoff-2.rst>`_
   * - port-signoff-3
     - rlb_port
     - whole sign-off, passed
     - +4.4 (sign-off)
     - 0
     - +4.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 11,679 cells, 2,081.4 um2
     - `port-signoff-3 <port-signoff-3.rst>`_
   * - top-place-0
     - rlb_top
     - placement, stopped by its stage check
     - +25.6 (clk_half)
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,045 cells
     - `top-place <top-place.rst>`_
   * - top-place-2
     - rlb_top
     - global route
     - +53.5
     - 0
     - -9.3 (before repair)
     - 0
     - n/a
     - 41,750 cells
     - `top-place <top-place.rst>`_
   * - top-place-4
     - rlb_top
     - global route
     - +186.1
     - 0
     - -9.8 (before repair)
     - 0
     - n/a
     - 39,933 cells
     - `top-place <top-place.rst>`_

   * - top-route-11
     - rlb_top
     - routed, GDS
     - -41.6 (flow), -57.6 (sign-off)
     - -116.8 (flow)
     - -6.6 FF (flow), hold items passed (sign-off)
     - 0
     - 0 router
     - 27,875 um2 of cells
     - `top-route <top-route.rst>`_
   * - top-route-16
     - rlb_top
     - routed, ECO, GDS
     - +14.9 (flow)
     - 0
     - +7.2 FF (flow)
     - 0
     - 0 router
     - 28,363 um2 of cells
     - `top-route <top-route.rst>`_
   * - top-signoff-1
     - rlb_top
     - whole sign-off on top-route-16, stopped after the drop failed (1.97%)
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - 0
     - not run
     - see record
     - `top-signoff <top-signoff.rst>`_
   * - top-route-17
     - rlb_top
     - routed, ECO, GDS; grid centred
     - +32.4 (flow)
     - 0
     - +2.6 FF (flow)
     - 0
     - 0 router
     - 28,640 um2 of cells
     - `top-route <top-route.rst>`_
   * - top-signoff-2
     - rlb_top
     - whole sign-off on top-route-17, passed
     - +52.8 (sign-off)
     - 0
     - +4.8 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 79,709 cells, 11,116.5 um2 outside the banks and partitions
     - `top-signoff <top-signoff.rst>`_
   * - own-checks-17
     - both
     - own checks on the final layouts
     - +61.1 (flat)
     - 0
     - +1.9 FF (flat)
     - n/a
     - n/a
     - 67.9% and 65.3% routed utilization
     - `own-checks-17 <own-checks-17.rst>`_
   * - port-route-13
     - rlb_port
     - routed, GDS, views; outline kept, clocks balanced, budgets from the top
     - +12.1 (flow)
     - 0
     - +8.4 FF (flow)
     - 0
     - 0 router
     - 10,285 cells, 1,984.9 um2
     - `closure <closure.rst>`_
   * - port-signoff-4
     - rlb_port
     - whole sign-off on port-route-13, passed
     - +12.2 (sign-off)
     - 0
     - +8.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,285 cells, 1,984.9 um2
     - `port-signoff-5 <port-signoff-5.rst>`_
   * - top-route-18
     - rlb_top
     - routed, ECO, GDS; die 284.256 x 142.02 um, clock aims of the closure round
     - +45.9 (flow)
     - 0
     - +1.6 FF (flow)
     - 0
     - 0 router
     - 70,444 cells, 10,320.7 um2 outside the banks and partitions
     - `closure <closure.rst>`_
   * - port-signoff-5
     - rlb_port
     - make signoff from an empty build folder: both levels rebuilt, whole sign-off of the partition, passed
     - +12.2 (sign-off)
     - 0
     - +8.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,285 cells, 1,984.9 um2
     - `port-signoff-5 <port-signoff-5.rst>`_
   * - top-signoff-3
     - rlb_top
     - make signoff from an empty build folder: whole sign-off of top-route-18, passed
     - +87.0 (sign-off)
     - 0
     - +0.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 70,444 cells, 10,320.7 um2 outside the banks and partitions
     - `top-signoff <top-signoff.rst>`_
   * - port-signoff-6
     - rlb_port
     - whole sign-off of port-route-13 with the partition's own bench as its sign-off's, passed
     - +12.2 (sign-off)
     - 0
     - +8.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,285 cells, 1,984.9 um2
     - `port-signoff-5 <port-signoff-5.rst>`_
   * - own-checks-18
     - both
     - own checks on port-route-13 and top-route-18, passed
     - +48.4 (flat)
     - 0
     - +1.6 FF (flat)
     - n/a
     - n/a
     - 57.6% and 51.0% placed utilization
     - `own-checks-18 <own-checks-18.rst>`_
   * - port-signoff-7
     - rlb_port
     - release run (--release) at a03f3e3, passed
     - +12.2 (sign-off)
     - 0
     - +8.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,285 cells, 1,984.9 um2
     - `release-1.0 <release-1.0.rst>`_
   * - top-signoff-4
     - rlb_top
     - release run (--release) at a03f3e3, passed
     - +87.0 (sign-off)
     - 0
     - +0.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 70,444 cells, 10,320.7 um2 outside the banks and partitions
     - `release-1.0 <release-1.0.rst>`_
   * - own-checks-19
     - both
     - flat timing on port-route-13 and top-route-18 with the registers behind the clock gates timed in shift, passed
     - +48.4 (flat, estimate)
     - 0
     - +1.6 FF (flat, both modes, estimate)
     - n/a
     - n/a
     - shift: 56,843 of 56,848 endpoints timed, 31,547 before
     - `own-checks-19 <own-checks-19.rst>`_

   * - port-power-1, port-power-2
     - rlb_port
     - sign-off's function, power and drop groups with the power window at line rate both ways, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5.59 mW, drop 0.53%
     - `port-power-window <port-power-window.rst>`_
   * - port-signoff-8
     - rlb_port
     - whole sign-off of port-route-13 with the power window at line rate both ways, with --record, passed
     - +12.2 (sign-off)
     - 0
     - +8.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,285 cells, 1,984.9 um2, 5.59 mW
     - `port-signoff-8 <port-signoff-8.rst>`_

   * - top-eco-1
     - rlb_top
     - receive mask ECO on top-route-18: 98 cells added, none moved or removed, 214 nets rerouted
     - +13.5 (flow)
     - 0
     - +1.6 FF (flow)
     - 0
     - 0 router
     - 70,542 cells, 10,332.8 um2 outside the banks and partitions
     - `top-eco-1 <top-eco-1.rst>`_
   * - top-eco-signoff-2
     - rlb_top
     - whole sign-off of the ECO top with --record, passed
     - +33.8 (sign-off, estimate)
     - 0
     - +0.4 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 82.6 mW, drop 0.98% (estimates)
     - `top-eco-1 <top-eco-1.rst>`_
   * - own-checks-20
     - both
     - own checks on port-route-13 and the receive mask ECO's top, passed
     - +13.4 (flat, estimate)
     - 0
     - +1.6 FF (flat, both modes, estimate)
     - n/a
     - n/a
     - 51.0% placed (released placement), 54.6% routed
     - `own-checks-20 <own-checks-20.rst>`_

   * - port-signoff-9
     - rlb_port
     - release run (--release) from a fresh clone at cd504cc, passed
     - +12.2 (sign-off)
     - 0
     - +8.4 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,285 cells, 1,984.9 um2
     - `release-1.1 <release-1.1.rst>`_
   * - top-eco-signoff-3
     - rlb_top
     - release run (--release) of the ECO top from a fresh clone at cd504cc, passed
     - +33.8 (sign-off, estimate)
     - 0
     - +0.4 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 70,542 cells, 10,332.8 um2 outside the banks and partitions
     - `release-1.1 <release-1.1.rst>`_
   * - own-checks-21
     - both
     - own checks on the ECO top in the same make signoff, passed
     - +13.4 (flat, estimate)
     - 0
     - +1.6 FF (flat, both modes, estimate)
     - n/a
     - n/a
     - 51.0% placed (released placement), 54.6% routed
     - `release-1.1 <release-1.1.rst>`_

   * - grade-1125-measure
     - both
     - release 1.1 layouts timed at 889 ps, sign-off timing and flat
     - -16.6 top, +9.4 rlb_port, -37.0 flat (889 ps)
     - -91.6 top, -292.3 flat
     - unchanged
     - n/a
     - n/a
     - release 1.1's
     - `grade-1125-measure <grade-1125-measure.rst>`_
   * - grade-route-1
     - both
     - routed at 889 ps
     - +14.1 (rlb_port), +14.6 (rlb_top, flow)
     - 0
     - +9.0 and +5.3 FF
     - 0
     - 0 router
     - 57.9% and 50.5% placed
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - port-signoff-10
     - rlb_port
     - whole sign-off, rlb_port_1125, on grade-route-1's partition, passed
     - +14.0 (sign-off)
     - 0
     - +8.0 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,306 cells
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - grade-route-2
     - rlb_top
     - routed, ring flops locked
     - +29.8 (flow)
     - 0
     - +7.0 FF (flow); shift -12.4 FF (own, flat)
     - 0
     - 0 router
     - 50.5% placed
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - own-checks-22
     - both
     - own checks on grade-route-2, stopped at the flat timing
     - +43.8 (flat, 889 ps)
     - 0
     - -12.4 FF in shift (flat)
     - n/a
     - n/a
     - 57.9% and 50.5% placed
     - `own-checks-24 <own-checks-24.rst>`_
   * - grade-route-3
     - rlb_top
     - routed, shift hold aimed at sign-off's reference
     - +35.2 (flow)
     - 0
     - +6.6 FF (flow)
     - 0
     - 0 router
     - n/a
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - port-signoff-11
     - rlb_port
     - whole sign-off, rlb_port, on the same partition, passed
     - +14.0 (sign-off)
     - 0
     - +8.0 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,306 cells
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - grade-route-4
     - both
     - routed on the outline of RTL freeze
     - +10.4 (rlb_port), +10.2 after 109 swaps (rlb_top, flow); -11.1 (flat)
     - -720.9 (flat)
     - +6.9 and +2.6 FF
     - 0
     - 0 router
     - 57.7% and 50.8% placed
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - port-signoff-12
     - rlb_port
     - whole sign-off, rlb_port_1125, final partition, passed, recorded
     - +10.7 (sign-off)
     - 0
     - +6.9 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,242 cells, 1,975.5 um2
     - `signoff-2.0 <signoff-2.0.rst>`_
   * - port-signoff-13
     - rlb_port
     - whole sign-off, rlb_port, final partition, passed, recorded
     - +10.7 (sign-off)
     - 0
     - +6.9 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,242 cells, 1,975.5 um2
     - `signoff-2.0 <signoff-2.0.rst>`_
   * - grade-route-5
     - rlb_top
     - routed, clk_half balanced in shift
     - +18.8 (flow); -2.1 (flat, one ring input)
     - -2.1 (flat)
     - +2.8 FF (flow)
     - 0
     - 0 router
     - 50.8% placed
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - grade-route-6
     - rlb_top
     - routed, final top of release 2.0
     - +44.0 (flow)
     - 0
     - +3.7 FF (flow)
     - 0
     - 0 router
     - 50.8% placed, 54.6% routed
     - `grade-1125-closure <grade-1125-closure.rst>`_
   * - own-checks-24
     - both
     - own checks on the final layouts at both grades, passed
     - +23.3 at 889 ps, +73.7 at 941 ps (flat)
     - 0
     - +3.8 FF (flat, both modes)
     - n/a
     - n/a
     - 57.7% and 50.8% placed
     - `own-checks-24 <own-checks-24.rst>`_
   * - top-signoff-5
     - rlb_top
     - whole sign-off, rlb_top_1125, final top, passed, recorded (8 cores)
     - +39.4 (sign-off, estimate)
     - 0
     - +3.9 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 69,757 cells, 10,329.4 um2 outside the banks and partitions
     - `signoff-2.0 <signoff-2.0.rst>`_
   * - top-signoff-6
     - rlb_top
     - whole sign-off, rlb_top, final top, passed, recorded (8 cores)
     - +89.8 (sign-off, estimate)
     - 0
     - +3.9 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 69,757 cells, 10,329.4 um2 outside the banks and partitions
     - `signoff-2.0 <signoff-2.0.rst>`_
   * - top-signoff-7
     - rlb_top
     - whole sign-off, rlb_top_1125, final top, the partitions counted at
       their 889 ps power, passed, recorded (8 cores)
     - +39.4 (sign-off, estimate)
     - 0
     - +3.9 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 69,757 cells, 10,329.4 um2 outside the banks and partitions
     - `signoff-2.0 <signoff-2.0.rst>`_
   * - port-signoff-14
     - rlb_port
     - release run, rlb_port, release bars, passed, record 17 of 17 (8 cores)
     - +10.7 (sign-off)
     - 0
     - +6.9 FF (sign-off)
     - 0
     - 0
     - 10,242 cells
     - `release-2.0 <release-2.0.rst>`_
   * - port-signoff-15
     - rlb_port
     - release run, rlb_port_1125, release bars, passed, record 17 of 17 (8 cores)
     - +10.7 (sign-off)
     - 0
     - +6.9 FF (sign-off)
     - 0
     - 0
     - 10,242 cells
     - `release-2.0 <release-2.0.rst>`_
   * - top-signoff-8
     - rlb_top
     - release run, rlb_top, release bars, passed, record 28 of 28 (8 cores)
     - +89.8 (sign-off, estimate)
     - 0
     - +3.9 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 69,757 cells, 10,329.4 um2 outside the banks and partitions
     - `release-2.0 <release-2.0.rst>`_
   * - top-signoff-9
     - rlb_top
     - release run, rlb_top_1125, release bars, passed, record 28 of 28 (8 cores)
     - +39.4 (sign-off, estimate)
     - 0
     - +3.9 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 69,757 cells, 10,329.4 um2 outside the banks and partitions
     - `release-2.0 <release-2.0.rst>`_
   * - own-checks-25
     - both
     - release run, own checks at both grades, passed
     - +23.3 at 889 ps, +73.7 at 941 ps (flat)
     - 0
     - +3.8 FF (flat, both modes)
     - n/a
     - n/a
     - 57.7% and 50.8% placed
     - `release-2.0 <release-2.0.rst>`_
   * - spares-route-1
     - both
     - routed, GDS, views, with spare groups (release 2.1)
     - +11.5 (rlb_port), +24.2 (rlb_top), flow at 889 ps
     - 0
     - +9.2 and +5.9 FF (flow)
     - 0
     - 0 router
     - 57.8% and 51.5% placed with spares; 10,315 and 70,462 cells
     - `spares-route-1 <spares-route-1.rst>`_
   * - port-signoff-16
     - rlb_port
     - whole sign-off, rlb_port, 2.1 partition, passed, recorded
     - +11.1 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,315 cells, 1,980.8 um2
     - `signoff-2.1 <signoff-2.1.rst>`_
   * - port-signoff-17
     - rlb_port
     - whole sign-off, rlb_port_1125, 2.1 partition, passed, recorded
     - +11.1 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,315 cells, 1,980.8 um2
     - `signoff-2.1 <signoff-2.1.rst>`_
   * - top-signoff-10
     - rlb_top
     - whole sign-off, rlb_top, 2.1 top, passed, recorded
     - +73.8 (sign-off, estimate)
     - 0
     - +6.7 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 70,462 cells, 10,392.7 um2 outside the banks and partitions
     - `signoff-2.1 <signoff-2.1.rst>`_
   * - top-signoff-11
     - rlb_top
     - whole sign-off, rlb_top_1125, 2.1 top, passed, recorded
     - +23.4 (sign-off, estimate)
     - 0
     - +6.7 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 70,462 cells, 10,392.7 um2 outside the banks and partitions
     - `signoff-2.1 <signoff-2.1.rst>`_
   * - metal-1
     - rlb_top
     - metal-only revision of the 2.1 top (release 2.2): 13 spares taken, 45 nets routed, wiring check passed
     - +24.2 at 889 ps, +47.0 at 941 ps (flow)
     - 0
     - +6.3 FF (flow)
     - 0
     - 0 router
     - 0 cells added, removed, moved or resized
     - `metal-1 <metal-1.rst>`_
   * - port-metal-signoff-1
     - rlb_port
     - whole sign-off, rlb_port_metal, 2.1 partition on the patched sources, passed, recorded
     - +11.1 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,315 cells
     - `signoff-2.2 <signoff-2.2.rst>`_
   * - port-metal-signoff-2
     - rlb_port
     - whole sign-off, rlb_port_metal_1125, the same, passed, recorded
     - +11.1 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,315 cells
     - `signoff-2.2 <signoff-2.2.rst>`_
   * - top-metal-signoff-1
     - rlb_top
     - whole sign-off, rlb_top_metal, revised top, passed, recorded (a first pair failed frozen only, on its layer list)
     - +74.2 (sign-off, estimate)
     - 0
     - +6.7 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - frozen: 0 cells changed, 45 nets rerouted
     - `signoff-2.2 <signoff-2.2.rst>`_
   * - top-metal-signoff-2
     - rlb_top
     - whole sign-off, rlb_top_metal_1125, revised top, passed, recorded
     - +23.8 (sign-off, estimate)
     - 0
     - +6.7 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - frozen: 0 cells changed, 45 nets rerouted
     - `signoff-2.2 <signoff-2.2.rst>`_
   * - own-checks-26
     - both
     - own checks on the 2.1 layouts at both grades, passed
     - +0.5 at 889 ps, +50.9 at 941 ps (flat)
     - 0
     - +6.3 FF (flat, both modes)
     - n/a
     - n/a
     - 57.8% and 51.5% placed
     - `own-checks-26 <own-checks-26.rst>`_
   * - own-checks-27
     - both
     - own checks on the revised top of release 2.2 at both grades, passed
     - +0.5 at 889 ps, +50.9 at 941 ps (flat)
     - 0
     - +6.3 FF (flat, both modes)
     - n/a
     - n/a
     - the 2.1 placed layouts
     - `own-checks-26 <own-checks-26.rst>`_
   * - port-signoff-18, 19
     - rlb_port
     - release run at de57a36, rlb_port and rlb_port_1125, release bars, passed, record 17 of 17
     - +11.1 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,315 cells
     - `release-2.2 <release-2.2.rst>`_
   * - top-signoff-12, 13
     - rlb_top
     - release run, rlb_top and rlb_top_1125, release bars, passed, record 28 of 28
     - +73.8, +23.4 (sign-off, estimate)
     - 0
     - +6.7 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 70,462 cells
     - `release-2.2 <release-2.2.rst>`_
   * - port-metal-signoff-3, 4
     - rlb_port
     - release run, both _metal partition runs, release bars, passed, record 17 of 17
     - +11.1 (sign-off)
     - 0
     - +8.8 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,315 cells
     - `release-2.2 <release-2.2.rst>`_
   * - top-metal-signoff-3, 4
     - rlb_top
     - release run, rlb_top_metal and _1125, release bars, passed, frozen 10 of 10, record 28 of 28
     - +74.2, +23.8 (sign-off, estimate)
     - 0
     - +6.7 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 0 cells changed, 45 nets rerouted
     - `release-2.2 <release-2.2.rst>`_
   * - own-checks-28, 29
     - both
     - release run, own checks of 2.1 and of the revised top at both grades, passed
     - +0.5 at 889 ps, +50.9 at 941 ps (flat)
     - 0
     - +6.3 FF (flat)
     - n/a
     - n/a
     - 57.8% and 51.5% placed
     - `release-2.2 <release-2.2.rst>`_
   * - repairs-bench
     - both
     - the tests of the four repairs on the sources before and after them, bench only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - each new test fails before its repair and passes after
     - `repairs-bench <repairs-bench.rst>`_
   * - repairs-route-1
     - both
     - routed, GDS, views, from the repaired sources (release 2.3)
     - +7.8 (rlb_port), +28.2 (rlb_top), flow at 889 ps
     - 0
     - +8.4 and +6.3 FF (flow)
     - 0
     - 0 router
     - 57.8% and 51.5% placed with spares; 10,364 and 71,129 cells
     - `repairs-route-1 <repairs-route-1.rst>`_
   * - port-signoff-20, 21
     - rlb_port
     - whole sign-off, rlb_port and rlb_port_1125, 2.3 partition, passed, recorded
     - +9.1, +8.7 (sign-off)
     - 0
     - +7.6 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,364 cells, 1,992.6 um2
     - `signoff-2.3 <signoff-2.3.rst>`_
   * - top-signoff-14, 15
     - rlb_top
     - whole sign-off, rlb_top and rlb_top_1125, 2.3 top, passed, recorded
     - +107.4, +57.0 (sign-off, estimate)
     - 0
     - +6.3 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 71,129 cells, 10,383.5 um2
     - `signoff-2.3 <signoff-2.3.rst>`_
   * - own-checks-30
     - both
     - own checks of release 2.3 at both grades, passed
     - +23.7 at 889 ps, +74.1 at 941 ps (flat)
     - 0
     - +6.3 FF (flat)
     - n/a
     - n/a
     - 57.8% and 51.5% placed
     - `signoff-2.3 <signoff-2.3.rst>`_
   * - port-signoff-22, 23
     - rlb_port
     - release run, rlb_port and rlb_port_1125, release bars, passed, record 17 of 17
     - +9.1, +8.7 (sign-off)
     - 0
     - +7.6 FF (sign-off)
     - 0
     - 0 beyond a stock block
     - 10,364 cells
     - `release-2.3 <release-2.3.rst>`_
   * - top-signoff-16, 17
     - rlb_top
     - release run, rlb_top and rlb_top_1125, release bars, passed, record 28 of 28
     - +107.4, +57.0 (sign-off, estimate)
     - 0
     - +6.3 FF (sign-off, estimate)
     - 0
     - 0 beyond a stock block
     - 71,129 cells
     - `release-2.3 <release-2.3.rst>`_
   * - own-checks-31
     - both
     - release run, own checks of release 2.3 at both grades, passed
     - +23.7 at 889 ps, +74.1 at 941 ps (flat)
     - 0
     - +6.3 FF (flat)
     - n/a
     - n/a
     - 57.8% and 51.5% placed
     - `release-2.3 <release-2.3.rst>`_

Release 2.3 is commit 6884ac7: from a fresh clone with an empty build
folder and HOME, make signoff with the release bars gave all four
configurations SIGNOFF PASS and every own check passed (release-2.3).

Releases 2.1 and 2.2 are commit de57a36: from a fresh clone with an empty
build folder and HOME, make signoff with the release bars gave all eight
configurations SIGNOFF PASS and every own check passed (release-2.2).

Release 2.0's layouts are signed off at both grades in port-signoff-12
and 13 and top-signoff-6 and 7, with their figures recorded (top-signoff-7
replaced top-signoff-5, whose power counted the partitions at their 941 ps
figure). Release 2.0 is commit 4358e80: from a fresh clone with an empty
build folder and HOME, make signoff with the release bars gave
port-signoff-14 and 15 and top-signoff-8 and 9, all SIGNOFF PASS with
every figure within the record, and own-checks-25, every check passed
(release-2.0). Runs from grade-1125-measure on used 4 threads
for the flow and the partition's sign-off and 8 for the top's.

Release 1.1 is signed off in port-signoff-9 and top-eco-signoff-3, the
release runs from a fresh clone, after port-signoff-8 and top-eco-signoff-2
recorded the figures. Both levels of release 1.0 were signed off on the
closure round's layouts: port-signoff-5 and port-signoff-6, top-signoff-3,
and the release runs of version 1.0, port-signoff-7 and top-signoff-4. The first sign-off's runs, port-signoff-3
and top-signoff-2, judged the earlier layouts.
