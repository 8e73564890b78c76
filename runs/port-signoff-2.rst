port-signoff-2: whole sign-off of the partition after the grid change
=====================================================================

``signoff run signoff/rlb_port.toml --record`` ran in full on the routed
partition of port-route-12, with the partition bench in place (4 cores,
21 minutes). Every check passed but mutants, which stands on the open list,
so the verdict is open, not a pass. The run wrote ``runs/signoff.csv``.

::

  PASS  slack        30 of 30 items passed, 431 s
  PASS  ir           2 of 2 items passed, 790 s
  PASS  gatesim      24 of 24 items passed, 1056 s
  PASS  drc          3 of 3 items passed, 1197 s
  OPEN  mutants      1 of 2 items passed, 1239 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF OPEN rlb_port (not signed off): 25 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - port-signoff-1
     - port-signoff-2
   * - Setup slack, func SS
     - +4.3 ps
     - +3.3 ps
   * - Setup slack, shift SS
     - +8.3 ps
     - +8.4 ps
   * - Hold slack, func FF
     - +6.2 ps
     - +4.5 ps
   * - Static drop
     - 1.63%
     - 0.55%
   * - Placed cells, utilization
     - 11,855, 68.7%
     - 11,845, 68.7%
   * - Power at the workload
     - 5.18 mW
     - 5.18 mW
   * - Lines and branches covered
     - 99.0%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 20 of 30, 15 of 20
     - 24 of 30, 20 of 20
   * - DRC markers beyond a stock block's
     - 0
     - 0

The six surviving mutants are listed under ``rlb_port:mutants``. Four act only
on transmit beats that are not eight consecutive beats ending in ``tx_last``,
for which the interface specification gives no outcome, and two change no
port in a zero-delay simulation. The partition's utilization stays at 68.7%
against the specification's 58%, because of its hold buffers.
