spares-route-1: both levels with spare cells, closed at 889 ps (release 2.1)
===========================================================================

Both levels built from an empty build folder on this machine (15 cores,
47 GB) at 4 threads, with the spare stage in each level's placement stage
and release 2.0's flow and levers otherwise, by::

  make route-port gds-port views-port route-top gds-top views-top

in 592 s (9 min 52 s). The final DEFs have sha256 cf1029ee7870
(``rlb_port``) and e8c9a6b889e5 (``rlb_top``). This layout of the top
holds the port buffers that placement's repairs made as port buffers (the
first build of the spare stage lost ``fab_rx_ready``'s buffer to a timing
repair, and the sign-off's port-buffer check failed on it). The sign-off of
these layouts is signoff-2.1.

.. image:: images/spares-route-1.png
   :alt: Floorplan of the top as built in release 2.1: the 134 spare groups
         in orange on a grid over the band, in the channels between the
         partitions and along the south strip; the banks in the band by beat
         column, the four partitions along the south edge

.. image:: images/spares-route-1-route.png
   :alt: The routed top of release 2.1: the partitions along the south edge,
         the band above them, the supply straps over both

Spare groups
------------

Our spare check (``make spare-check``) on the placed and final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rlb_port``, placed
     - ``rlb_port``, final
     - ``rlb_top``, placed
     - ``rlb_top``, final
   * - Groups, spare cells
     - 7, 49
     - 7, 49
     - 134, 1,608
     - 134, 1,608
   * - Spare area (um2)
     - 4.18, limit 7
     - 4.18
     - 187.56
     - 187.56
   * - Share of the standard-cell area
     - 0.236%
     - 0.211%
     - 1.982%, limits 0.5% and 2%
     - 1.805%
   * - Largest distance from a standard cell to a group (um), limit 20
     - 19.01
     - 19.06
     - 16.01
     - 16.07
   * - Largest distance to the nearest spare of one function (um)
     - 20.03 (tie)
     - 20.57 (inverter)
     - 18.49 (OR4)
     - 18.60 (OR4)

The 20 um limit holds for the groups. A group's box stands for its cells,
so the distance to one function's cell can pass 20 um by up to a group's
width (2.754 um at the top): in the final partition an inverter lies 20.57
um from the port buffer ``port_buffer416``.

Closure at 889 ps
-----------------

The flow's own extracted timing of the final layouts at 889 ps, worst
slack in ps (``final_timing.rpt``), beside release 2.0's layouts
(grade-route-4 and grade-route-6):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
     - Release 2.0: setup, hold func FF, hold shift FF
   * - ``rlb_port``
     - +11.5
     - +9.2
     - +9.7
     - +10.4, +6.9 (both modes)
   * - ``rlb_top``
     - +24.2
     - +6.3
     - +5.9
     - +44.0, +3.7, +3.3

Utilization and thresholds
--------------------------

``make vt-utilization`` on the same layouts, spares included in the cell
area:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routed
     - SLVT share, routed
     - Release 2.0
   * - ``rlb_port``
     - 57.8% (target 58%), spares 0.14 points
     - 64.6%
     - 0.6%
     - 57.7%, 64.4%, 0.7%
   * - ``rlb_top``
     - 51.5% (target 52%), spares 0.68 points
     - 54.9%
     - 7.7%
     - 50.8%, 54.6%, 5.3%
   * - design
     - 92,195 cells
     - 111,722 cells
     - 5.1%
     - 90,421, 110,725, 3.6%

Cells by class
--------------

``make cell-classes``, final layouts, taps aside:

.. list-table::
   :header-rows: 1

   * - Class
     - ``rlb_port`` 2.1
     - ``rlb_port`` 2.0
     - ``rlb_top`` 2.1
     - ``rlb_top`` 2.0
   * - hold cells
     - 1,861
     - 1,840
     - 2,796
     - 3,479
   * - repair cells
     - 367
     - 360
     - 23,099
     - 23,247
   * - port buffers
     - 2
     - 2
     - 1,792
     - 1,794
   * - clock tree
     - 199
     - 203
     - 670
     - 654
   * - spares
     - 49
     - n/a
     - 1,608
     - n/a
   * - cells, taps aside
     - 10,315
     - 10,242
     - 70,462
     - 69,757
   * - cell area (um2)
     - 1,980.8
     - 1,975.5
     - 10,392.7
     - 10,329.4

The top's 1,608 spares come with 683 hold cells fewer than in release 2.0
and 16 more clock tree cells; the two releases' trees and hold repairs
start from different placements, so the hold cells are not compared cell
by cell. The SLVT share of the top rose from 5.3% to 7.7% routed, and with
it the top's leakage (signoff-2.1).
