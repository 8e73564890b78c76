grade-route: both levels closed at 889 ps
=========================================

We built both levels again from the folded RTL with synthesis and every
layout stage at the 1.125 GHz grade (``RLB_GRADE=1125``), after the
measurement of release 1.1 at 889 ps (grade-1125-measure). That record
named the levers: the core reset's repeater chain and the scan inputs that
pass through the top want faster thresholds or sizing at the grade's
period, and nothing wants a clock change or an RTL register. No RTL was
changed. Four runs were made, each from the stage that changed. Slack is in
ps from the flow's own extracted timing (func at SS and FF, shift at FF);
sign-off's figures are in the sign-off records.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Change
     - Result
   * - grade-route-1
     - Synthesis, placement and repair at 889 ps; a threshold-swap stage on
       the partition's routed database beside the top's (commits e6e8e38 to
       ccb1a14)
     - Partition +14.1 setup, +9.0 hold FF, no swap needed. Top +41.8 routed,
       +14.6 after the clock aims of its swap stage, +5.3 hold FF. Flat
       timing (own sessions on a copy): +26.0 setup SS, +5.3 hold FF in func.
   * - grade-route-2
     - Ring flops locked from the tree stage on (64f50a9)
     - Top +20.8 routed, +29.8 final, +7.0 hold FF; every ring flop in its
       column. The own flat timing in shift at FF read -12.4 ps (TNS -1,749
       ps) on the ring inputs and the top's own scan inputs, where the flow
       read +7.0 ps.
   * - grade-route-3
     - Hold repair in shift aimed at sign-off's reference register
       (``constraints/rlb_top.shift_repair.sdc``, 400caa6)
     - Top +29.2 routed, +35.2 final, +6.6 hold FF. The partition's outline
       had come out 0.216 um narrower than at RTL freeze since run 1.
   * - grade-route-4
     - Outline of RTL freeze kept by the plan (b3622c7), and the swap
       stage mended (7dce647)
     - Partition +10.4 setup, +6.9 hold FF, +8.9 in shift: the partition's
       final layout from here on. Top -28.8 routed, +10.2 final after 109
       swaps, +2.6 hold FF. Flat timing -11.1 ps in func at SS (TNS -720.9
       ps) on the scan inputs that pass through the top.
   * - grade-route-5
     - ``clk_half`` balanced to ``clk_core`` in shift at the tree stage
       (6aa0dc0)
     - Top +21.4 routed, +18.8 final after 3 swaps, +2.8 hold FF. Flat
       timing: the scan inputs through the top +28.0 ps, one ring input -2.1
       ps (TNS -2.1 ps) in func at SS.
   * - grade-route-6
     - Shift hold aim on the top's own inputs 10 ps where it was 30
       (bb1085a)
     - Top +44.5 routed, +44.0 final, +3.7 hold FF in func, +3.3 in shift.
       Flat timing passes at both grades (own-checks-24). These are the
       final layouts.

Synthesis and placement
-----------------------

Synthesis at 889 ps gave the partition 7,856 cells (7,854 at 941 ps) and
the top 39,578 (39,815), both by the synthesis estimate met with 23 and 5
ps to spare. The partition placed at 57.7% of the outline of RTL freeze in
grade-route-4 (57.9% on the 0.216 um narrower outline of runs 1 to 3),
against 57.6% in release 1.1 and the 58% target, with +17.2 ps on
``clk_core`` at placement. The top placed at 50.8% in grade-route-4 (50.5%
in runs 1 to 3, 51.0% in release 1.1) with +57.4 ps on ``clk_core``; both
figures from ``make vt-utilization``. No endpoint missed at placement, so no swap was needed there;
the repairs after the tree swap thresholds as they size (see
cells-by-class).

Findings of release 1.1
-----------------------

- The core reset's repeater chain, the top's worst path in release 1.1
  (+33.8 ps at 941 ps, -16.6 ps at 889 ps), is now built by placement's and
  the tree stage's repair for its loads. No path from
  ``u_top_clocks.core_pipe[2]`` is among the 120 worst setup paths of the
  flat timing at 889 ps in grade-route-6, the last of which has +144.6 ps.
- The ring flops. The new own check (``make ring-columns``) finds release
  1.1's final top with 24 west and 3 east flops one site (0.054 um) outside
  their columns. Release 1.1's record gave 213 east flops up to 3.19 um
  outside, a figure that this check does not reproduce on that layout. The
  tree stage now locks the 768 flops, and every later stage leaves them
  where placement put them: none is outside in grade-route-2 to 6.
- The +0.4 ps hold at FF of release 1.1, a receive buffer register into
  another's scan input, is no longer the thinnest: the flat timing's worst
  hold at FF in grade-route-6 is +3.8 ps, a ``reorder`` window register into
  another's scan input on ``clk_half``, in both modes.

Shift hold and the scan inputs through the top
----------------------------------------------

The port budgets count from the register nearest the mean ``clk_core``
arrival. In shift the dividers are bypassed, and the ``clk_half`` registers
arrive some 40 ps ahead of the ``clk_core`` ones. The timer of sign-off and
of the own flat sessions leaves the registers behind the open clock gates
out of the mean, so in shift it picks a ``clk_half`` register 23 ps ahead
of the one that the router's mean picks. Grade-route-2's flat session at FF
in shift, ``ring_in[141]`` to its ring flop::

  163.0   reference register u_fabric_out.fab_rx_data[4] (clk_half in func)
  227.5   data arrival, through the port buffer and two hold cells
  221.3   ring flop clock, 8.0 uncertainty, 6.5 hold time
   -8.4   slack

The flow's hold repair saw the same path at +7 ps. In grade-route-3 the
layout stages read the shift constraints with the minimum input delay of
the ring inputs and of scan chains 0 to 6 tightened by 30 ps, while
sign-off reads them unchanged. That closed the shift hold, but in
grade-route-4 the scan inputs that pass through the top to the partitions
missed setup in func (-28.8 ps routed, -11.1 ps flat after the swaps). Their
shift hold padding is sized against the same early reference, so the cause
was the shift clock itself: with the divider bypassed, the select passes
``clk_core`` to the ``clk_half`` registers 34 ps ahead of the ``clk_core``
registers at FF. Grade-route-5 balances them in shift at the tree stage,
with two buffers ahead of the select's bypass input (gap 4.7 ps), which
func never passes. The scan inputs through the top then had +28.0 ps in the
flat timing, and the 30 ps aim on the ring inputs had become too much (one
ring input -2.1 ps in func). Grade-route-6 aims 10 ps tighter instead.

Threshold swaps on the routed top
---------------------------------

On grade-route-6 the swap stage found no setup endpoint under its 10 ps
reserve and changed only the clock delay buffers that the clock aims set.
On grade-route-4 it had found 33 setup endpoints under the reserve on the
routed top, the scan inputs of the partitions and the west
ring inputs. It made 109 swaps, each kept only while every partition input
stayed within its hold budget and the path's own hold kept 2 ps in both
fast scenes: 55 on the partition input pads (BUFx2, RVT to LVT and LVT to
SLVT), 24 on port buffers, 5 on repair buffers and the rest on clock delay
buffers set by the clock aims. The least partition input margin after the
swaps is +15.9 ps in func at FF (budget -15) and +10.9 ps in shift (budget
0). Two faults of the stage showed on the way and were mended in 7dce647: a
path found before a swap is stale once the swap is made, and a hold cell
was swapped into a barred weak size.

Clocks of grade-route-6
-----------------------

From the flow's clock report of the final stage; the own checks give the
flat figures (own-checks-24).

.. list-table::
   :header-rows: 1

   * - Figure, top, SS unless stated
     - grade-route-6
     - Target
   * - ``clk_core`` registers
     - 328.2 to 346.3 ps, mean 338.0
     - at most 350 ps
   * - Ring flops
     - 329.3 to 337.9 ps, mean 334.0
     - as close under 350 ps as the tree allows
   * - ``clk_half`` registers
     - 326.3 to 348.1 ps, mean 338.7
     - at most 420 ps
   * - ``clk_core`` and ``clk_half`` crossing pairs, largest gap
     - 20.1 ps SS, 16.4 ps FF; means 205.9 and 206.4 ps at FF
     - 80 ps, balanced
   * - ``clk_half`` and ``clk_core`` registers in shift at FF, means apart
     - 4.7 ps (34.0 ps before the bypass buffers), on placement estimates
     - none stated; balanced
   * - Partition and top registers at the partition ports, largest gap
     - 53.7 ps SS, 25.5 ps FF
     - 100 ps

The worst setup paths of grade-route-6 at SS are a scan input through the
top into ``u_port0`` (+44.0 ps), the ``fab_clk`` bound (+44.5 ps) and
``rx_assemble`` into the bank-write unit (+47.8 ps). The least partition
input margin is +15.0 ps in func at FF (budget -15) and +10.3 ps in shift
(budget 0).

Not checked here
----------------

The flow times func at SS and FF and shift at FF only, with its own
extraction; TT and shift at SS, and every figure that counts, come from
sign-off and the own checks. The outline check of the plan was seen to fail
once, on a copy of the settings with a 60.48 x 43.2 um partition.
