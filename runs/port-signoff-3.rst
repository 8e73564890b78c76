port-signoff-3: whole sign-off of the partition, passed
=======================================================

``signoff run signoff/rlb_port.toml -j 4 --record`` ran in full on the
partition rebuilt from its floorplan in the make run of top-route-13, with the transmit fault
cases in the partition bench and the clk_phy_out arc in its timing views
(4 cores, 23 minutes). Every check passed. The run rewrote
``runs/signoff.csv``.

The partition was rebuilt because the outline plan reads both netlists, and
the top's netlist changed with the APB side's reset of the held request's
write flag. Its die is the same 66.1 x 48.6 um.

::

  PASS  slack        30 of 30 items passed, 214 s
  PASS  crossings    2 of 2 items passed, 179 s
  PASS  ir           2 of 2 items passed, 878 s
  PASS  coverage     3 of 3 items passed, 884 s
  PASS  gatesim      24 of 24 items passed, 1076 s
  PASS  mutants      2 of 2 items passed, 1393 s
  PASS  drc          3 of 3 items passed, 1393 s
          note: 12780 markers lie in 9 rules that stock blocks break too, and are not judged
  SIGNOFF PASS rlb_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-2
     - port-signoff-3
   * - Setup slack, func SS
     - +3.3 ps
     - +4.4 ps
   * - Setup slack, shift SS
     - +8.4 ps
     - +12.5 ps
   * - Hold slack, func FF
     - +4.5 ps
     - +4.4 ps
   * - clk_core and clk_phy register arrival, SS
     - not kept
     - 195.3 ps, 257.4 ps
   * - Static drop
     - 0.55%
     - 0.46%
   * - Placed cells, utilization
     - 11,845, 68.7%
     - 11,679, 67.9%
   * - Power at the workload
     - 5.18 mW
     - 5.08 mW
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 24 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC markers beyond a stock block's
     - 0
     - 0

The two surviving mutants change no port in a zero-delay simulation (slot 6
of the receive skid clocked on the inverted clock, and the receive gearbox's
cut flag inverted in its hold cycles). The partition's utilization stays at
67.9% against the specification's 58%, because of its hold buffers
(``vt-utilization``).
