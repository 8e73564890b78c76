own-checks-17: the project's own checks on the final layouts
============================================================

``make own-checks`` ran on the final layouts: the top of top-route-17 (after
its ECO stage, final.def sha256 bee3991c4bd2) and the partition of
port-signoff-3 (final.def a850fee51932), with the partition's and top's
placed netlists for scan shift and the synthesized ones for the known
outputs. The drop share reads the two whole sign-off reports. The flat,
pair, clock, utilization and scan checks took 8 minutes, the four flat
sessions side by side.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Flat timing, both levels' netlists and extractions together
     - PASS
     - worst setup +61.1 ps func SS, +217.5 ps shift SS; worst hold +1.9 ps
       func FF (inside a partition), +10.3 ps shift FF
   * - Crossing register pairs (flat, SS)
     - PASS
     - clk_core and clk_half 35,528 pairs, largest 50.7 ps (80); clk_core
       and clk_phy 2,088 pairs, largest 68.2 ps (80); top and partition
       696 pairs, largest 14.8 ps (100)
   * - Insertion and skew per clock and level (flat, SS)
     - FAIL
     - top clk_core 301.5 to 332.9 ps; top clk_half mean 349.2 ps, under
       the plan's 350 to 420 ps, largest 356.7 ps; partition clk_core 293.8
       to 307.2 ps, clk_phy 360.9 to 371.3 ps; skew at most 31.4 ps
   * - Utilization and SLVT share, routed
     - FAIL
     - rlb_port 67.9% (58%), rlb_top 65.3% (52%); SLVT 0.5%, 7.0%, design
       4.6% (28%)
   * - Scan shift through every chain, both levels
     - PASS
     - 24 chains at the top (eight of its own, sixteen through the
       partitions), four in the partition, lengths and polarity as traced
   * - Known control outputs after reset
     - PASS
     - top 8 clk_core cycles, partition 0 (limit 32)
   * - Drop share, 1.5% per level (read from both whole sign-off reports)
     - PASS
     - rlb_port 0.465%, rlb_top 1.322%

Flat timing sees what the top's timing through the partition views does not:
the paths inside each partition launched and captured with the top's real
clock arrivals. The worst of them is a hold path from clk_core to clk_phy
inside each partition, u_rx_check.middle_data[43] to the scan input of
u_rx_gearbox.pin_data[168], at +1.9 to +2.1 ps at FF, where the partition
alone reads at least +4.4 ps. Flat, the partition's clk_core registers arrive
at 293.8 to 307.2 ps at SS, some 15 to 25 ps earlier than the top's flow
counts them (clock pin plus the partition's own 197.0 ps mean), since the
partition's own analysis counts the driving cell that its SDC puts on its
clock pin.

The two failing checks are listed as ``clock-half-insertion`` and
``vt-utilization``.
