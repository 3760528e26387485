Global routing overflow and the static drop
===========================================

The layouts of ``signoff-3`` (flow of commit 8585d0f) left global routing
with 3 gcell edges over the router's reserve in the first revision and 4 in
the second, all at macro pin edges, and the sign-off's drop at 4.44% (VSS)
and 3.67% (VDD) at the resource table macro. Detailed routing was clean in
both. The corrected limits set the macros' added power to zero, which the
sign-off refuses, so the drop was judged in these runs with the layout
tool's static solver (``make check-ir``, described in the project checks),
at the bump sites of the sign-off configuration and at toggle rates that
draw at least the logic power of the last simulated workload (20.7 mW).

Every run below built both revisions from the same synthesized netlist,
from the floorplan on, in a scratch checkout. Slack is the flow's own
figure at the slow corner after global routing and repair, so it is not the
sign-off's. The runs are named by the order in which they ran.

Diagnosis
---------

The first run's congestion report put the last edges in the 10 um pin
channels, a track over at the macros' pin edges::

    violation type: Vertical congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (67.2600, 79.8000) - (67.8300, 80.3700) on Layer -

Each 256x128 macro has 267 signal pins on its pin edge, so a pair of facing
macros puts about 530 into one channel. The channel also held 6 um of rows,
which the placer filled with cells whose own pins and wires took the
channel's M2 and M3 tracks. The rows are now cut across the whole channel
(the tap cells' halo is half the channel), so the channel holds routing
only.

The table macro (6.08 x 11.2 um) draws about 3.4 mW, as much as a 256x128
macro on a twentieth of the area. One M5 strap pair crossed its M4 supply
pins, the nearest M7 strap lay up to 11 um away, and the M8 and M9 straps
were 1.6 um wide at a 25.92 um pitch, so the current to it ran far on thin
metal. The table macro now has a grid of its own (M5 at 1.44 um, M6 at
1.92 um and M7 at 2.88 um, with vias from M4 to M8), M7 runs at 10.8 um
instead of 21.6 um, and M8 and M9 at 12.96 um instead of 25.92 um. M8 and
M9 carry no signals, so their density costs no tracks; M7's signal usage
rose from 13.6% to 16.7% at global routing and stayed free of overflow.

Runs
----

========= ============================================ ======= ======= ================== =================
Run       Change                                       First   Second  Slack              Drop, first
========= ============================================ ======= ======= ================== =================
before    layouts of ``signoff-3``                     3       4       +28.6 ps (sign-    3.91% / 4.81%
                                                                       off)
route-1   macros on the M4 tracks, repair without      3       not run +30.7 ps           not run
          remap
route-2   hard placement blockages over the channels;  stopped not run none               not run
          detailed placement stopped on the tap cells
          under them
route-3   rows cut in the channels, dense grids over   1       0       +25.4 / +23.7 ps   1.46% / 1.42% (1)
          the table and sine macros, denser M7 to M9
route-4   placement density 0.52 instead of 0.62       4       not run +20.2 ps           not run
route-5   routability-driven global placement, no      1       not run +25.4 ps           not run
          effect
route-6   pin channels of 12 um instead of 10 um       3       7       +23.9 / +23.7 ps   not run
route-8   M5 straps moved by half their pitch          2       4       +20.1 / +20.5 ps   not run
route-9   band M5 at 12.96 um, macros keep 6.48 um     0       5       +30.0 / +19.4 ps   not run
route-10  as route-9, the dense grid over the table    0       4       +25.1 / +29.9 ps   3.60% / 3.04%
          macro only
route-11  as route-10 with the band M5 at 6.48 um      1       0       +20.3 / +25.4 ps   1.48% / 1.43%
          again, the flow as committed
route-12  as route-11 with soft placement blockages    1       2       +25.0 / +23.7 ps   not run
          3 um deep over the band side of each pin
          channel's mouth (11 channels); not kept
========= ============================================ ======= ======= ================== =================

The columns give the edges over the reserve at the end of global routing in
the first and the second revision, the slack after global routing (first,
second) and the drop of the first revision (VDD / VSS).

(1) at a toggle rate of 0.02, which drew 20.3 mW of logic power; the other
drop figures are at 0.03, the check's rate (22.4 to 22.8 mW).

Run route-7 repeated route-3 after route-6 and gave the same result, so the
flow is repeatable at a fixed thread count.

Cutting the rows in the channels was the change that helped; the drop was
cut to a third by the grid. The attempts after it moved the remaining edges
rather than removing them. With a lower placement density the cells were
pushed against the macro rows and the channel mouths. With wider channels
or moved M5 straps, new edges appeared at other macros. The sine macros'
dense grid took the routing over the sine stack in the second revision, so
the dense grid was kept for the table macro only. Halving the M5 straps
in the band removed the first revision's last edge, but the M2 rails,
0.018 um wide, then fed the cells beside the macro rows over twice the
distance and the drop rose to 3.60%.

The remaining edge of the first revision stays open with four different
attempts behind it (placement density, channel width, strap density in the
band, and soft blockages over the channel mouths in route-12 below). An earlier text of this record placed it in the logic band at
(112.3, 125.4) um, under an M5 strap pair. The final congestion report of
the layouts that the committed flow builds (the closing runs ``closing-1``
and ``closing-2``) places it at (121.98, 87.21) to (122.55, 87.78) um,
capacity 26 against a usage of 27 of the vertical layers after the reserve:
the gcell at the north-west corner of tone bank 5's macro, where the pin
channel between banks 4 and 5 opens into the band and the nets of bank 5's
west-edge pins leave it. It has free tracks, and detailed routing finishes
it with no violation.

Run route-12 aimed at that cause: soft placement blockages, which keep
global placement out, 3 um deep beyond the halo over the band side of each
pin channel's mouth, 5 in the south row and 6 in the north. The first
revision still ended with one edge, moved to (125.40, 147.06) to (125.97,
147.63) um, horizontal, where the nets of the channel between tone banks 12
and 13 turn east beside the blockage and cross an M5 strap pair with its
vias to the rails; the second revision ended with two (vertical, at
(28.50, 145.35) um and at the same place as the first's), where it had none.
The change was not kept (the flow stays as in route-11).

The drop figures come from the project's stand-in check, not from the
sign-off, and rest on the macros' typical-only Liberty power.
