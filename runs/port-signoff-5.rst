port-signoff-4 and port-signoff-5: whole sign-off of the partition, closure round
==================================================================================

port-signoff-4
--------------

``signoff run signoff/rlb_port.toml -j 4 --record`` on the partition of
port-route-13: the outline kept (66.096 x 48.6 um), ``clk_core`` balanced to
``clk_phy``, the PHY budgets counted from the ``clk_phy`` port, the
top-facing budgets from the top's measured arrivals, scan stitched clock by
clock, and the transmit stage's change for short flits. SIGNOFF PASS, 27
checks; its figures were written to ``runs/signoff.csv``: setup +12.2 ps,
hold +8.4 ps, 4.99 mW at the top's workload, 7,854 synthesized cells, cell
area 1,984.9 um2.

port-signoff-5
--------------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit
b677e4a, which built both levels from the checkout and then ran this whole
sign-off of the partition (4 cores, 14 minutes). The layout came out equal
to port-route-13 in the figures compared (the flow's slack, cells by class
and utilization), and the sign-off equal to port-signoff-4 in its recorded
figures. SIGNOFF PASS; the run rewrote the
partition's rows of ``runs/signoff.csv`` with the same values.

::

  PASS  lvs          7 of 7 items passed, 58 s
  PASS  equiv        5 of 5 items passed, 75 s
  PASS  grid         7 of 7 items passed, 237 s
  PASS  slack        30 of 30 items passed, 266 s
  PASS  crossings    2 of 2 items passed, 344 s
  PASS  power        4 of 4 items passed, 475 s
  PASS  bench        16 of 16 items passed, 530 s
          note: tested through a level above, as rlb_tb.dut.u_port0, rlb_tb.dut.u_port1, rlb_tb.dut.u_port2, rlb_tb.dut.u_port3
  PASS  coverage     3 of 3 items passed, 531 s
          note: lines: 99.0% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed, 583 s
  PASS  gatesim      24 of 24 items passed, 712 s
  PASS  drc          3 of 3 items passed, 781 s
  PASS  mutants      2 of 2 items passed, 825 s
          note: all: 76.7% by the design's own bench alone, which is what binds at a release
          note: control: 75.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS rlb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func and shift, worst corner (SS)
     - +12.8 ps, +12.2 ps
   * - Hold slack, func and shift, worst corner (FF)
     - +8.4 ps, +8.4 ps
   * - Register arrival, clk_core and clk_phy, func SS
     - 257.2 ps, 257.8 ps
   * - Power at the top's workload
     - 4.99 mW
   * - Static drop, worst rail
     - 0.49% (3.46 mV), against the level's 1.5%
   * - Die, core, cell area
     - 66.096 x 48.6 um (3,212.3 um2, goal 3,090 to 3,280), 3,089.6 um2,
       1,984.9 um2
   * - Cells placed, utilization of the core
     - 10,285, 64.7%
   * - Lines and branches covered
     - 100%, 100%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
   * - DRC markers beyond a stock block's, router violations
     - 0, 0

The finding
-----------

The mutant group passes with the partition's own bench counted as an
extra bench. At a release only the design's own bench counts, and the
design's bench here was the top's, reaching the partition as
``dut.u_port0``: it caught 23 of the 30 drawn mutants (26 needed) and 15 of
the 20 in control logic (14 needed). Five of the seven it missed are in the
receive skid, which the top never fills, since it keeps ``rx_ready`` at 1
at line rate (the row ``bench-skid-overflow``), and one of these, a slot
clocked on the inverted clock, survives every bench; one is in the transmit
queue's count, which the top's traffic does not tell apart; and one, the
receive gearbox's cut flag inverted, survives every bench. A release of the partition would have failed
on it.

The partition's own bench (``tb/rlb_port_tb.sv``) is now the bench of its
sign-off. Run alone with ``--only lock,design,bench,coverage,mutants`` on the
same RTL it caught 28 of 30 and 20 of 20 and passed coverage, and with
``--only gatesim,power`` it passed the gate-level runs. Its power is read in
the transmit run's window of line rate both ways (1,244 to 1,631 ns), which
the bench prints as two figures: 4.77 mW there against 4.99 mW at the top's
workload. The top's bench still runs the four partitions in place at the
top's sign-off.

port-signoff-6
--------------

``signoff run signoff/rlb_port.toml -j 4 --record`` at commit 2fcdc9d,
which holds the bench change of 7593d4b, on the same layout (10 minutes). SIGNOFF PASS, 27 checks; the run rewrote the partition's rows
of ``runs/signoff.csv``, which no longer hold the top bench's figures.

::

  PASS  coverage     3 of 3 items passed, 288 s
  PASS  power        4 of 4 items passed, 321 s
  PASS  bench        7 of 7 items passed, 326 s
  PASS  ir           2 of 2 items passed, 389 s
  PASS  gatesim      6 of 6 items passed, 402 s
  PASS  drc          3 of 3 items passed, 573 s
  PASS  mutants      2 of 2 items passed, 607 s
  SIGNOFF PASS rlb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup and hold are as in port-signoff-5 (+12.2 and +8.4 ps). Power is
4.77 mW in the bench's window of line rate both ways, the drop 0.46%,
lines and branches 100% and 100%, and mutants 28 of 30 and 20 of 20, by the
partition's own bench.
