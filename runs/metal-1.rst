metal-1: the metal-only revision of release 2.2 on release 2.1's top
====================================================================

The stage ran on the final top of spares-route-1 (final DEF sha256
e8c9a6b889e5) with the patched copy's synthesis as its reference, by::

  make metal-sources synth-metal metal-top gds-metal views-metal

on this machine (15 cores, 47 GB) at 4 threads, beside the partition's two
sign-off runs on the patched sources. It took 356 s from an empty
``build/metal``, both syntheses of the patched copy included.

.. image:: images/metal-1.png
   :alt: Floorplan of the revised top: the spare groups of release 2.1 in
         orange, the 13 spares that the revision took in magenta, all of them
         in the north-west of the band near the APB registers, the
         configuration and the event counters

Changed registers
-----------------

The comparison of the patched synthesis with release 2.1's found 12,976
registers in both netlists and 20 whose next state differs, exactly the
registers of the three items: ``u_apb_regs.apb_prdata[0]`` and ``[1]``,
``u_config_core.cfg_gap_timeout[9]`` and ``[10]``, and the 16 bits of
``u_event_counters.rtx_requests``. The edit stage rebuilt those 20 and no
other.

Spares taken
------------

13 spares, each the nearest free one of its function to the pins of the
nets that it joins (``metal_cells.rpt``):

.. list-table::
   :header-rows: 1

   * - Function in the revision
     - Spare
     - Master
     - Place (um)
     - Distance (um)
   * - read-data bit 0, next state
     - ``spare_109_nor2``
     - NOR2x1
     - 9.450, 130.680
     - 9.7
   * - read-data bit 1, next state
     - ``spare_109_oai21``
     - OAI21x1
     - 10.206, 130.680
     - 6.7
   * - GAP_TIMEOUT bit 9, set (active low)
     - ``spare_110_nor2``
     - NOR2x1
     - 33.426, 130.680
     - 8.1
   * - GAP_TIMEOUT bit 9, next state
     - ``spare_110_inv_0``
     - INVx1
     - 32.778, 130.680
     - 4.7
   * - GAP_TIMEOUT bit 10, keep (active low)
     - ``spare_110_inv_1``
     - INVx1
     - 32.940, 130.680
     - 9.3
   * - GAP_TIMEOUT bit 10, next state
     - ``spare_97_nor2``
     - NOR2x1
     - 21.438, 118.800
     - 17.2
   * - RTX_REQUESTS, bits 0 to 3 not all ones
     - ``spare_72_or4``
     - OR4x1
     - 23.166, 94.770
     - 6.1
   * - RTX_REQUESTS, bits 4 to 7
     - ``spare_97_or4``
     - OR4x1
     - 23.166, 118.800
     - 11.4
   * - RTX_REQUESTS, bits 8 to 11
     - ``spare_93_or4``
     - OR4x1
     - 11.178, 112.590
     - 11.5
   * - RTX_REQUESTS, bits 12 to 15
     - ``spare_109_or4``
     - OR4x1
     - 11.178, 130.680
     - 16.7
   * - RTX_REQUESTS below all ones
     - ``spare_84_or4``
     - OR4x1
     - 39.150, 106.650
     - 17.9
   * - RTX_REQUESTS all ones
     - ``spare_72_inv_1``
     - INVx1
     - 20.952, 94.770
     - 12.2
   * - RTX_REQUESTS increment
     - ``spare_72_nor2``
     - NOR2x1
     - 21.438, 94.770
     - 11.7

The old logic stays in place: three gates lost their only load and are
listed with their open outputs (``_50087_/Y``, ``_50088_/Y``,
``_50360_/Y``).

Nets and route
--------------

The edit changed the pins of 45 nets (``changed_nets.txt``): 12 new ones
between spares and 33 existing ones, which are the tie nets of the six
groups taken and 27 signal nets around the 20 rebuilt registers. The route stage
routed those 45 alone in 2.2 s and held the wiring of the other 73,319
nets; the router ended with 0 markers, and 0 in the whole design.

The wiring check against release 2.1's final DEF (``metal_wiring.tsv``):

.. code-block:: text

   cells 413886, nets 73380
   cells added: 0
   cells removed: 0
   cells moved: 0
   cells resized: 0
   special nets with other wiring: 0
   pins with other shapes or nets: 0
   header statements changed: 0
   via definitions removed or changed: 0
   via definitions added: 0
   nets added: 12
   nets removed: 0
   nets with other pins: 33
   nets with other wiring: 33
   PASS 45 nets with other wiring, all of them among the 45 changed nets

Timing of the revised top
-------------------------

The final stage extracts the routed result and times both modes at SS, TT
and FF with the partitions' 2.1 views. Worst slack in ps
(``final_timing.rpt``, ``final_timing_1062.rpt``):

.. list-table::
   :header-rows: 1

   * - Scene
     - 889 ps setup
     - 889 ps hold
     - 941 ps setup
     - 941 ps hold
   * - func SS
     - +24.2
     - +22.4
     - +47.0
     - +22.4
   * - func TT
     - +146.4
     - +14.5
     - +171.8
     - +14.5
   * - func FF
     - +206.7
     - +6.3
     - +239.3
     - +6.3
   * - shift SS
     - +193.9
     - +22.4
     - +245.9
     - +22.4
   * - shift TT
     - +431.3
     - +14.5
     - +483.3
     - +14.5
   * - shift FF
     - +560.8
     - +6.3
     - +612.8
     - +6.3

Release 2.1's final top reads +24.2 ps setup at SS and +6.3 ps (func) and
+5.9 ps (shift) hold at FF in the flow's own timing at 889 ps
(spares-route-1). The worst paths into the 20 rebuilt registers
(``metal_paths.rpt``) have +104.0 ps setup at SS at 889 ps (into
``cfg_gap_timeout[10]``) and +59.3 ps hold at FF (into
``rtx_requests[0]``), so no changed net needed a hold or slew fix.
