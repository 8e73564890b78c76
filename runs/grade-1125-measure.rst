grade-1125-measure: release 1.1 timed at 889 ps
===============================================

We timed the layouts of release 1.1 (port-route-13 partition, top-eco-1 top)
with the constraints of the 1.125 GHz grade, before any change, as the
grade's first step (Ashikaga-RLB plan, section Release 2.0, What each path
loses). The layouts are the final ones of the release build of cd504cc
(partition final.def sha256 c3c6a35694ef, ECO top final.def e49f4a312513),
read in place with their abstract, views, netlists and parasitics. The
constraints are those of commit e6e8e38 with ``RLB_GRADE=1125``
(``constraints/grade.sdc`` sha256 7012b1e7f18b). Every run used 4 threads or
fewer. ``$REL`` below stands for that release build folder.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Command
   * - grade-port-timing-1
     - ``signoff run signoff/rlb_port_1125.toml -j 4 --only timing
       -D port_def=$REL/flow-rlb_port/final.def
       -D port_gds=$REL/flow-rlb_port/final.gds --out ...``
   * - grade-port-timing-2
     - the same with the configuration of commit 0de70c0
   * - spec-port-timing-1
     - the same with ``signoff/rlb_port.toml``, the specification's
       configuration at 941 ps
   * - grade-top-timing-1
     - ``signoff run signoff/rlb_top_1125.toml -j 4 --only timing
       -D top_def=$REL/eco/flow-rlb_top/final.def
       -D top_gds=$REL/eco/flow-rlb_top/final.gds``, with ``port_lef``,
       ``port_slow``, ``port_typical`` and ``port_fast`` set to the
       partition's abstract and views in ``$REL/flow-rlb_port``
   * - grade-flat-1
     - ``scripts/flat_timing.tcl`` in sta, one session per scene with the
       inputs of the own checks' flat session (``tools/checks.mk``) and
       ``RLB_GRADE=1125``, on ``final.v`` and ``final.spef`` of both levels;
       each session then listed every failing endpoint with its path
   * - grade-flat-2
     - the same at ``RLB_GRADE=1062``, for the loss per clock; it repeats
       own-checks-21 to the 0.1 ps

The 941 ps figures of the top are those of the release's own sign-off run
top-eco-signoff-3, endpoint by endpoint from its timing reports, and those
of the partition come from port-signoff-9 in the same way. spec-port-timing-1
repeats port-signoff-9's slack to the 0.1 ps. grade-top-timing-1 failed only
its ``slack`` check, on the miss below; its parasitics, electrical, corners,
exceptions, clocks, constrained and sdc checks passed, in 3,560 s.
grade-port-timing-2 passed every check of the timing group.

Figures
-------

Worst setup slack in ps, with TNS and the failing endpoints where any fail.
Hold does not move with the period at any level, in any mode or corner.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS, 889 ps
     - Setup FF, 889 ps
     - Setup SS and FF, 941 ps
     - Hold SS, FF
   * - Partition, func
     - +9.4
     - +64.2
     - +12.8, +64.6
     - +28.2, +8.4
   * - Partition, shift
     - +12.2
     - +43.0
     - +12.2, +43.0
     - +28.2, +8.4
   * - Top, func
     - -16.6, TNS -91.6, 9 endpoints
     - +218.6
     - +33.8, +269.0
     - +29.4, +0.4
   * - Top, shift
     - +141.7
     - +535.3
     - +193.7, +587.3
     - +29.4, +0.4
   * - Flat, func
     - -37.0, TNS -292.3, 11 endpoints
     - +200.9
     - +13.4, +251.3
     - +28.4, +1.6
   * - Flat, shift
     - +129.8
     - +530.4
     - +181.8, +582.4
     - +28.4, +1.6

By clock in ``func``, at SS unless named. "Top" and "partition" are the
sign-off runs, "flat" is grade-flat-1 and grade-flat-2. In ``shift`` only
the ``pclk`` crossing and reset bounds move (-52.0 ps). Every register path
lost exactly the planned amount, and every port path 1.6 ps less.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 14 12 10

   * - Paths
     - 889 ps, SS
     - 889 ps, FF
     - 941 ps, SS
     - Lost
     - Planned
   * - ``clk_core`` in top logic, top / flat
     - -16.6 / -37.0
     - +427.4
     - +33.8 / +13.4
     - 50.4
     - 50.4
   * - ``clk_core`` in the partition, partition / flat
     - +66.4 / +58.1
     - +474.1
     - +116.8 / +108.5
     - 50.4
     - 50.4
   * - ``clk_core`` ports: ring and scan in, ring out (top)
     - +90.4, +255.1
     - +250.2, +322.8
     - +140.8, +305.5
     - 50.4
     - 52.0
   * - ``clk_core`` ports of the partition, in and out
     - +9.4, +84.7
     - +132.6, +164.3
     - +59.8, +135.1
     - 50.4
     - 52.0
   * - Scan pass-through, top pins to partition, top / flat
     - +36.1 / -2.0
     - +218.6 / +200.9
     - +86.5 / +48.4
     - 50.4
     - 52.0
   * - ``clk_half``, top / flat
     - +76.2 / +55.6
     - +918.6 / +795.1
     - +177.1 / +156.5
     - 100.9
     - 100.9
   * - ``clk_core`` to ``clk_half`` registers, top / flat
     - +57.7 / +53.3
     - +414.2 / +413.6
     - +106.6 / +102.2
     - 48.9
     - 48.9
   * - ``clk_core`` to the bank pins (bank write), top
     - +163.0
     - +473.7
     - +211.9
     - 48.9
     - 48.9
   * - ``clk_half`` to ``clk_core``, top / flat
     - +116.3 / +107.2
     - +501.7 / +289.3
     - +166.7 / +157.6
     - 50.4
     - 50.4
   * - ``clk_phy`` inside, partition / flat
     - +3244.1 / +3242.9
     - +3354.5
     - +3445.8 / +3444.6
     - 201.7
     - 201.7
   * - ``clk_core`` to ``clk_phy``: gearbox (partition) / all (flat)
     - +562.1 / +457.7
     - +672.7 / +609.5
     - +607.8 / +503.4
     - 45.7
     - 45.7
   * - Gearbox ``clk_phy`` to ``clk_core``, partition
     - +552.0
     - +719.8
     - +602.4
     - 50.4
     - 50.4
   * - ``clk_phyN`` to ``clk_core``, all paths (flat)
     - +126.9
     - +259.2
     - +177.3
     - 50.4
     - 50.4
   * - ``fab_clk`` in, out (top)
     - +321.2, +524.2
     - +596.9, +706.0
     - +422.1, +625.1
     - 100.9
     - 100.9
   * - ``phyN_clk`` in, out (top)
     - +1706.2, +1622.6
     - +1850.3, +1782.1
     - +1907.9, +1824.3
     - 201.7
     - 201.7
   * - ``clk_phy_out`` bound (partition)
     - +12.4
     - +64.2
     - +12.8
     - 0.4
     - n/a, the bound follows the period
   * - ``pclk`` to ``clk_core``, ``clk_core`` to ``pclk`` (top)
     - +141.7, +487.1
     - +535.3, +682.6
     - +193.7, +539.1
     - 52.0
     - 52.0
   * - Reset inputs to their synchronizers (top)
     - +532.0
     - +716.4
     - +584.0
     - 52.0
     - 52.0

The plan expects a port path to lose its clock's whole change (52.0 ps on
``clk_core``), but the capturing clock's uncertainty falls too, so it lost
50.4 ps, as a register path does.

Hold at FF is the same at both grades in every group. At the top it is
+0.4 ps inside ``clk_core`` (a receive buffer slice into another's scan
input), +6.1 ps inside ``clk_half``, +14.7 ps from ``clk_core`` to
``clk_half``, +38.8 ps back, +12.8 and +12.5 ps at the ``fab_clk`` ports,
+22.8 ps at the PHY inputs and +10.2 ps on ``pclk``. In the partition it
is +8.4 ps inside ``clk_core``, +10.2 ps inside ``clk_phy``, +13.3 ps from
``clk_core`` to ``clk_phy`` and +49.6 ps back.

Against the plan's expectations:

- The partition passes at 889 ps. Its +12.2 ps at 941 ps is the ``shift``
  bound on ``clk_phy_out``, which the grade does not move, and its ``func``
  bound follows the period (+12.8 to +12.4 ps). Its register paths had
  +116.8 ps and its ``clk_core`` ports +59.8 ps, so the expected miss of
  about 38 ps does not occur.
- The top misses by 16.6 ps and the flat timing by 37.0 ps, as expected,
  on the same path: the core domain reset's repeater chain that the ECO
  loaded. The sign-off run extracts its own parasitics and reads the
  partitions by their views, and gives 20.4 ps more than the flat session
  at both grades.
- No ``clk_half`` path had less than 101 ps at 941 ps (worst +177.1 ps at
  the top, in ``retransmit``), and no ``clk_phy`` path less than 202 ps, so
  none misses.

Failing endpoints
-----------------

Every failing endpoint is a ``clk_core`` to ``clk_core`` setup path in
``func`` at SS. Nothing fails at FF, in ``shift`` or in hold, and nothing in
the partition alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Class
     - Endpoints, top / flat
     - Worst, top / flat
     - TNS, top / flat
   * - Core reset repeater chain into ``u_tx_stage`` (``recent[1]``,
       ``recent[2]`` of lanes 2 and 3)
     - 4 / 4
     - -16.6 / -37.0
     - -62.7 / -144.4
   * - Core reset repeater chain into ``u_rx_assemble`` of lane 3
       (``header_error``, ``masked``, ``crc_error``)
     - 3 / 3
     - -7.4 / -35.7
     - -17.3 / -102.8
   * - Core reset repeater chain into ``u_config_core.response_data``
       [7:5]
     - 2 / 3
     - -9.2 / -23.2
     - -11.5 / -43.0
   * - Scan pass-through in ``func``, ``scan_in[12]`` to
       ``u_port1/u_rx_skid.rx_data[0]``
     - 0 / 1
     - +36.1 / -2.0
     - 0 / -2.0

The nearest passing top logic at SS, by unit: ``bank_write`` +57.7 ps
(``rx_assemble.in_valid`` into the grant), ``retransmit`` +60.5 ps
(``clk_core`` to ``clk_half``) and +76.2 ps (``clk_half``), ``spray``
+80.1 ps, ``reorder`` +88.0 ps, ring input stage +90.4 ps, ring east stage
+109.0 ps and ``fabric_out`` +292.8 ps. The partition's nearest register
paths are the transmit CRC in ``u_tx_build`` (+66.4 ps,
``middle_index[2]`` to ``beat_data[62]``, 11 RVT cells).

The core reset chain, worst path at the top (grade-top-timing-1, times in
ns)::

  0.3459 ^ u_top_clocks.core_pipe[2]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
  0.4579 ^ u_top_clocks.core_pipe[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
  0.7231 ^ load_slew37024/Y (BUFx2_ASAP7_75t_R)      fanout 6, slew 89 ps
  0.9180 ^ rebuffer17646/Y (BUFx2_ASAP7_75t_L)       fanout 7
  1.1549 ^ rebuffer17645/Y (BUFx3_ASAP7_75t_R)
  1.1806 v g_lane[3].u_tx_stage.recent[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  1.1916 ^ g_lane[3].u_tx_stage.recent[1]$_DFF_P_/CLK
          -0.0166   slack (VIOLATED)

The scan pass-through in the flat timing (grade-flat-1, times in ps)::

   861.3 v input external delay                  470 ps from the mean at 391.3
   993.9 v rebuffer14802/Y (BUFx2_ASAP7_75t_R)    third of four top buffers
  1034.1 v partition_input_pad35304/Y (BUFx2_ASAP7_75t_R)
  1187.5 v u_port1/u_rx_skid.rx_data[0]$_DFF_P_/SI  after hold1930 to hold1933
  1185.5   data required time
    -2.0   slack (VIOLATED)

The reset chain runs from ``u_top_clocks`` at the west end of the band
(x 38 um) to lanes 2 and 3 (x 140 to 190 um): 13 cells after the launch
register, 11 RVT and 2 LVT, of which 10 are repair buffers (BUFx2 to BUFx5)
driving 1 to 7 loads each, with 715 ps in cells and 28 ps in wire (flat).
The lane 3 ``rx_assemble`` paths share the first nine cells of that chain
and end in the ECO's header-check gates (``rx_mask_drop_3``,
``rx_mask_masked_next_n_3`` and the register's own term). The
``config_core`` branch is 15 cells, 5 SLVT and 10 RVT: an inverter, six
buffers, six gates of the response select, a hold buffer and the ECO's
read-back gate (``rx_mask_response_N``). Six of the ten endpoints thus pass
through cells that the ECO placed on free sites. On the worst path the
launch register's clock arrives 43 ps after the capturing register's (346
and 303 ps, late and early). The scan path is 8 buffers, 1 LVT and 7 RVT:
four top repeaters (160 ps) across the band and the partition's four hold
buffers (153 ps) that ``shift`` needs.

Threshold mix
-------------

Cells of the routed layouts by threshold (``scripts/vt_utilization.py`` for
the SLVT share, the rest counted from the same DEFs; taps and fill left
out).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - LVT
     - RVT
   * - Partition
     - 10,285
     - 30 (0.3%)
     - 930 (9.0%)
     - 9,325 (90.7%)
   * - Top
     - 70,542
     - 3,644 (5.2%)
     - 4,807 (6.8%)
     - 62,091 (88.0%)
   * - Design, four partitions and the top
     - 111,682
     - 3,764 (3.4%)
     - 8,527 (7.6%)
     - 99,391 (89.0%)

The partition's hold buffers (1,903) and data logic (4,292 of 4,382) are
RVT. At the top, 709 of the 732 clock tree cells are SLVT, while the logic
and repair buffers are 87% RVT (classes by instance name). Both levels
stand far below the 28% SLVT limit.

Levers
------

A swap estimate was made in the timer only, on the flat sessions' netlists
and parasitics, by replacing each cell with its twin of the other
threshold (same footprint) and timing again. It is an estimate: nothing
was placed, routed or extracted, and leakage was not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Swap
     - Worst of the class, SS
     - Flat worst and TNS
     - Hold at FF on what it reaches
   * - None
     - -37.0 / -2.0
     - -37.0, -292.3
     - +26.9 func, +25.6 shift; scan +89.9 func, +50.8 shift
   * - The 48 cells of the ten reset paths to LVT
     - +128.7 lanes, +53.7 ``config_core``
     - -2.0, -2.0
     - unchanged (300 endpoints)
   * - The same to SLVT
     - +229.2 lanes, +157.9 ``config_core``
     - -2.0, -2.0
     - unchanged
   * - The four top repeaters of the scan path to LVT
     - +29.0
     - -37.0, -290.3
     - scan +81.3 func, +42.1 shift
   * - The same to SLVT
     - +52.6
     - -37.0, -290.3
     - scan +74.3 func, +35.1 shift

The lever for each class:

- Core reset repeater chain (all three rows above): threshold swap on the
  top's chain. The path is repeaters, not logic depth, and 11 of its 13
  cells are RVT, so an LVT swap clears the miss with 54 ps to spare on the
  ``config_core`` branch and 129 ps on the lanes, without a change of
  footprint or of hold on the 300 endpoints that the cells reach. Sizing
  and placement repair at 889 ps serve as well, since the chain was sized
  at 941 ps and its BUFx2 stages drive up to 7 loads at 89 ps slew. The
  clock tree is not the lever: the launch register's 43 ps
  lag lies within the domain's spread, and the plan takes no skew to
  borrow time. No RTL register is needed. Since the grade's layouts are
  placed afresh with the mask in the RTL, the ECO's gates on six of these
  paths will not stand where they stand now, and the chain should be
  checked again at the grade's first placement.
- Scan pass-through in ``func``: threshold swap on the top's four
  repeaters between ``scan_in[12]`` and ``u_port1``, with the partition's
  hold padding kept. The estimate leaves +29.0 ps in ``func`` and +42.1 ps
  of ``shift`` hold at FF, so both modes close together. A swap of the
  padding itself would take ``shift`` hold to +32.2 ps flat and change the
  partition's layout.
- No other class needs a lever at 889 ps. The thinnest passing ones are the
  partition's ``clk_core`` input ports (+9.4 ps, port buffer, AND2 and a hold
  buffer behind the 620 ps budget), whose budgets the plan derives again
  at 889 ps, and the bank-write grant (+57.7 ps, lane 3's
  ``rx_assemble.in_valid`` into ``u_bank_write.arrival_seq_high``), where a
  register could stand only on the ``rx_assemble`` side of the grant.

What failed or was not run
--------------------------

- grade-port-timing-1 failed its ``sdc`` check:
  ``output_delay/func: clk_phy_out: [0, 0.727] ns ... (min at most -0.02,
  max at least 0.62)``. The configuration shared by both grades then gave
  its catch-all ``func`` port entry ahead of the grade's ``clk_phy_out``
  entry. Commit a5a3ab1 has since moved the whole budget list into each
  configuration, and grade-port-timing-2 passes the check with the same
  figures.
- The top was not run at the specification's configuration
  (``signoff/rlb_top.toml``). Its 941 ps figures are top-eco-signoff-3's,
  and grade-flat-2 repeats own-checks-21.
- TT was timed by sign-off but is not reported here. The bank figures rest
  on the banks' typical-only view and the top's on the partitions' views,
  so they are estimates.
- The swap estimates are the timer's alone, on unchanged parasitics.
