synth-1: first synthesis and the number of peers
================================================

Both levels were synthesized from the complete RTL at ``NUM_PEERS`` = 32 with
the project's synthesis script, the SS libraries (LVT first, RVT and SLVT
mixed) and the func constraints. The top was synthesized with the partitions
as black boxes, and its count includes the sixteen banks.

.. list-table::
   :header-rows: 1

   * - NUM_PEERS
     - rlb_port
     - rlb_top
     - Total, 4 x rlb_port + rlb_top
   * - 32
     - 7,884
     - 41,694
     - 73,230
   * - 24
     - 7,884
     - 35,809
     - 67,345
   * - 16
     - 7,884
     - 31,359
     - 62,895

The 24 and 16 rows come from trial runs on the top before its last receive
datapath changes. The partition does not depend on the number of peers.

The partition came out at 38% of its planned 21,000 cells and the top at over
twice its planned 19,000. Most of the partition is its 3,425 registers. The
top holds 4,096 receive buffer registers, a 1,024-bit bank write select and
the per-source reorder state (14,900 cells at 32 peers). The routed partition
grew 1.55 times over synthesis (port-route-9), mostly from hold buffers.

Every value in the accepted range gives fewer than 103,000 placed cells, so
32 peers comes nearest. We keep ``NUM_PEERS`` = 32, and with it the
``fakeregfile_128x64`` banks. The design stays below the planned total, and we
add no logic to reach it.

Synthesis estimate of the layout::

  rlb_port  FLOW-040 7884 cells, 3425 registers; clk_core met with 16 ps to spare
  rlb_top   FLOW-040 41694 cells, 12910 of them registers, area 11125.9;
            the clock of 941 ps is met with 0 ps to spare

The CRC units first came out as chains of about 20 XOR levels. Rebuilding them
as XOR trees, with the full-adder cell barred, took the partition from 9,048 to
8,182 cells before the last partition changes.
