Greenockite-CLI integration notes
=================================

Greenockite-CLI is delivered as one flat hard block in two outlines. The
first revision (level ``greenockite``) is the planned outline. The second
(level ``greenockite_b``) gives up a full-height strip along the east edge to
the channel estimator and is built from the same scan-inserted netlist, so
the two revisions are logically equal and differ only in outline, east pin
positions, placement and the sizes and buffers that timing repair chose.

These notes describe Release 3.0, the speed grade with clk at 1,228.8 MHz
(813.8 ps), built from commit 6bdfb4a, whose RTL is the one frozen at commit
47cab60 with the report unit's record index corrected (commit 01a692a). The
closing run of that commit, ``closing-12``, built the same layouts byte for
byte as the earlier closing run ``closing-11`` (commit e43443d) and gave the
same figures, so the views and figures below hold for both. It keeps the port budgets in absolute terms, the insertion budget,
the pin edges and the outline rule, and bounds the crossings and resets at
0.8 ns. Flow figures come from run ``timing-3-0``, which ran the same flow
as the closing run, and sign-off figures from the closing run
``closing-11``. A figure that is still Release 2.0's names its run
(``closing-7``). Release 3.0's sign-off verdict is
OPEN on the two die-area goals alone (section Release 3.0).

Release 2.0 (commit a771786, closing run ``closing-8``) stays the
signed-off release, with clk at 1,105.92 MHz, and is the one to integrate
at that clock. Its figures are those of these notes at commit a771786
(Release notes, section Release 2.0). Release 3.0 is the one to integrate
for clk at 1,228.8 MHz. Every check of its sign-off passes but the two
die-area goals, whose limits still hold release 2.0's outline, so its
outline of 78,612 um2 (first revision) and 71,602 um2 (second) is larger
than the floorplan slots that release 2.0 took, and it is not SIGNOFF PASS
until the limits take that outline.

Floorplan
---------

Outline
~~~~~~~

The outline is computed by ``scripts/outline.py`` from the scan-inserted
netlist, not typed in. Utilization is the standard-cell area plus the macro
area over the core area, before taps and repair buffers.

=================== ============================ ============================
Quantity            First revision               Second revision
=================== ============================ ============================
rule                51%, core 1.4:1              56%, the first revision's
                                                 core height
utilization         50.97%                       56.00%
standard-cell area  9,181.4 um2 (53,589 cells)   the same netlist
macro area          30,264 um2 (21 x 1,404.5,    the same
                    2 x 351.1, 1 x 68.1)
core                329.076 x 235.170 um         299.538 x 235.170 um
die                 331.236 x 237.330 um         301.698 x 237.330 um
die area            78,612 um2                   71,602 um2
east strip          none                         29.538 um
=================== ============================ ============================

The outline was derived from the scan-inserted netlist of the frozen RTL
(run ``freeze-3-0``).
The specification's limits still hold Release 2.0's die areas (78,216 and
71,209 um2) as the goal ``die_area_um2`` of each revision, so both goals
are listed as pending until the limits take this outline.

Macros
~~~~~~

Macros stand in two rows along the north and south core edges, 84 um tall
each, with a logic band of about 64 um between them. The 256x128 macros have
every pin on their left edge (M4), read data in the lower 37 um, so north-row
macros are placed R0 or MY and south-row macros MX or R180, which turns the
read data towards the band. Facing pin edges share a channel of 10 um, which
holds no rows: a pair of facing macros brings about 530 signal pins into it,
and cells there would take the tracks that the pins need. Every macro keeps
a halo of 2 um elsewhere, and each is placed on whole rows with its M4
signal pins on the M4 tracks.

================ ======================================================== ====
Row              West to east                                             Ends
================ ======================================================== ====
north            tone half 1 (banks 8 to 15), working buffers 0 and 1     271
                 facing one channel, twiddle memory in its own channel
                 facing the resource table
south            tone half 0 (banks 0 to 7), the stacked sine pair, the   257
                 two profile macros
================ ======================================================== ====

Both rows are anchored to the west edge and end before the second
revision's east core edge, so only the east logic zone narrows. Every part
of the core that holds no row carries a placement blockage, 26 in all over
the macro rows, their halos and the pin channels. Global placement does not
hold its cells to them, so detailed placement legalizes the cells before
repair, and repair builds its buffer trees from legal sites.

Each macro's clock gate (``macro_clock_gate``, an ICGx8DC cell) stands at
the macro's clock pin, which lies at the outer end of the pin edge next to
the core edge. Where no row is within 10 um of the pin, the floorplan cuts a
short row across the channel on the row nearest the pin, 2 um from both
macros, and fills it with a tap at each end, the gate and decap cells, all
fixed (``macro_gate_row_N``). In Release 2.0's layouts (``closing-7``) 22
gates stand in such rows, 2.5 to 2.7 um from their pins, and the two sine
macros' gates in the rows of the sine channel, 6.6 um away. The macros are
found by master and instance name in ``flow/floorplan.tcl``. The floorplan
pictures, drawn from the final layouts by ``make doc-pictures``, show the
macros by unit and the cells coloured by unit:

.. image:: images/greenockite_floorplan.png
   :width: 600

.. image:: images/greenockite_b_floorplan.png
   :width: 545

The routed layouts, with supply straps and wiring, are in
``doc/images/greenockite_final.png`` and ``greenockite_b_final.png``.

Logic band
~~~~~~~~~~

The tone writer sits at the west end of the band next to the tone pins, the
transform under its three north-row macros, the search between the profile
macros and the east edge, and the register file under the resource table at
the north edge. The placer is free within the band, except for the 34
report port registers, which the floorplan fixes beside their east pins
(section Pins).

Spare cells
~~~~~~~~~~~

The layout holds 37 clusters of spare cells as the reserve for metal-only
changes, the same cells by name in both revisions (``spare_c00_...`` to
``spare_c36_...``). Their size follows Release 1.1's change, 36 gates and 7
scan flip-flops near the register file: 13 inverters, 5 AND2, 4 OR2, 2 NOR2,
2 AND3, an OR5 and 9 AND-OR gates. In metal only, an AND or OR becomes a
NAND or NOR with an inverter, or an AO21 or OA21 with one input tied, and a
multiplexer an AO22 with an inverted select. A cluster holds 12 gates (3
INVx1, 2 NAND2x1, 2 NOR2x1, AO21x1, OA21x2, AO22x1, XOR2x1, BUFx2), 3 SDFHx1
and a TIELOx1, so three clusters hold a change of that size with 9
flip-flops. The grid is 11 by 2 clusters over the band, 2 by 3 over each
east region beside the macro rows and 1 by 3 in the sine stack's channel:
592 cells and 80.9 um2, 1.1% of the cells. In Release 2.0's layouts
(``closing-7``) the band's pitch is 29.8 um in the first revision and 27.1
um in the second, and the reach is:

=============================================== ============== ==============
Reach (``scripts/spare_reach.py``)              First revision Second revision
=============================================== ============== ==============
clusters within 50 um of any logic cell         at least 2     at least 2
logic cells with 3 clusters within 50 um        99.2%          99.9%
distance within which every cell has 3 clusters 71.0 um        68.4 um
``u_ahb``: distance to its third cluster        50.8 um        32.4 um
=============================================== ============== ==============

Gate inputs and the flip-flops' data, scan input and scan enable are tied
low through the cluster's tie cell, and every output is open. Gates and tie
cells are ``dont_touch``. The flip-flops are not, and their clock pins are on
``clk``, so that the tree balances them with the registers and a change can
use them without a new clock branch. They are in no scan chain. A change
that uses a spare flip-flop must add it to a chain or accept it outside.
The map (``make doc-pictures``):

.. image:: images/greenockite_spares.png
   :width: 600

Pins
~~~~

===== ========================================= ======= ======================
Edge  Ports                                     Layer   Placement
===== ========================================= ======= ======================
west  ``tone_*``                                M4      middle of the band
north ``ahb_*``, ``irq``                        M5      east end of the north
                                                        row
east  ``report_*``, ``scan_*``                  M4      middle of the band
south ``clk``, ``rst_n``, ``hclk``, ``hrst_n``  M7      x 145.0 to 148.0
===== ========================================= ======= ======================

North, south and west pins lie inside the second revision's width and have
the same coordinates in both revisions. The north pins lie on the die's top
edge and the east pins on each revision's east edge, in the same order.
``make check-pins`` compares them on the final layouts and on both LEF
abstracts. The full pin tables, with every bus's first and last bit and the
supply straps, are generated from the final layouts by ``make pin-tables``
(Pins of the first revision, Pins of the second revision).

The 34 report port registers (``report_valid``, ``report_last`` and
``report_data``) are fixed by the floorplan in the rows beside their east
pins, each with room for a scan flip-flop up to SDFHx4, and keep their
sites through the scan swap. ``report_ready`` reaches them through a buffer
tree of its own.

Power grid
----------

============ ================================= ================================
Layer        Straps (width, pitch of a pair)   Purpose
============ ================================= ================================
M1, M2       rails                             standard-cell rows
M5, M6       0.216 and 0.288 um, 6.48 um       reach the macros' M4 supply pins
M7           0.544 um, 10.8 um                 joins M6 to M8
M8, M9       1.6 um, 12.96 um                  block supply pins
M5, M6, M7   0.216, 0.288, 0.544 um at 1.44,   over the resource table macro
             1.92 and 2.88 um                  only
============ ================================= ================================

The resource table macro (6.08 x 11.2 um) draws about as much as a 256x128
macro on a twentieth of its area, so it has straps of its own on M5 to M7,
with vias from its M4 pins to M8. M8 and M9 carry no signals. Vias from M6
to M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um, because the
generator's default pitch breaks the via spacing rules of the kit's deck.

Bump sites
~~~~~~~~~~

The static drop is solved with the block fed at bump sites on its M9
straps, and the chip's power plan must provide them. Each site is a pad of
16 um along one M9 strap, at a pitch of 51.84 um in x and 50 um in y for
each rail:

========= ===================================== ===============================
Rail      Strap columns, x (um)                 Pad centres, y (um)
========= ===================================== ===============================
VDD       10.76, 62.60, 114.44, 166.28, 218.12, 18, 68, 118, 168, 218
          269.96 and, in the first revision
          only, 321.80
VSS       33.48, 85.32, 137.16, 189.00,         18, 68, 118, 168, 218
          240.84, 292.68
========= ===================================== ===============================

The sign-off configurations list these sites as five points per pad
(``[power] sources``). A plan with fewer sites per rail, or sites further
from the macro rows, raises the drop.

Static drop
~~~~~~~~~~~

The sign-off's ``ir`` check solves the static drop of each rail with the
power of the simulated workload, each macro counted at its own Liberty power
plus the specification's basis (section Macro power), fed at the sites
above. The figures are those of the closing run ``closing-11``:

=========== ============================================= =============================================
Revision    VDD, worst drop and where                     VSS, worst rise and where
=========== ============================================= =============================================
first       1.01% (7.05 mV)       0.86% (6.04 mV)
second      1.62% (11.4 mV)      1.33% (9.28 mV)
=========== ============================================= =============================================

The figures are estimates, because the SRAM views are typical-only and the
workload's activity comes from a simulation without cell delays, so it
carries no glitches.

The limit is 3% of 0.7 V per rail for this block alone. In a hierarchy the
chip's own drop down to the block's M9 comes on top, so the plan must keep
its share within the chip's budget. The drop map of the first revision, of
Release 2.0's layout (``closing-7``):

.. image:: images/greenockite_drop.png
   :width: 600

Macro power
~~~~~~~~~~~

The specification budgets 2.78 mW per 256x128 macro and 1.11 mW per smaller
macro for the static drop, Release 2.0's basis of 2.5 and 1.0 mW scaled by
10/9 with the clock. With gated clocks the macros' own Liberty power at the
workload lies below that basis (0.13 to 1.95 mW in Release 2.0,
``closing-7``), so the sign-off adds the basis to each macro's own power
(``[power] macro_mw`` of the limits) and judges the drop at no less than the
basis: 61.71 mW in all (21 x 2.78 + 3 x 1.11 mW). The sign-off's
``power_mw`` holds the basis, and the workload's own power, without it, is
given beside it in the section Power.

Clocking
--------

``clk`` and ``hclk`` enter on M7 at the south edge near x = 145 um, cross the
south macro row on M7 and meet the clk root at the south boundary of the
band. The tree is built from BUFx12-class buffers with clock wires estimated
on M5. Each macro's clock passes its own clock gate at the pin. The gates'
clock pins are taken off the net before the tree is built and hung on the
register tree afterwards, each gate keeping its own net to its macro, so
that the macros arrive within the registers' spread rather than on a
separate early tree. The spare flip-flops are sinks of the tree like any
register. hclk has its own small tree to the register file at the north
edge.

The insertion delay budget is 350 ps to every sink at the slow corner. The
flow's clock report gives at most 279.2 ps (first revision) and 285.4 ps
(second) at the slow corner on the final layouts of ``timing-3-0``. The FFT
and channel-estimator trees can be balanced to the latest and mean arrivals
below, from run ``closing-11``. clk gives the latest, mean and earliest
arrival over all its sinks, the spare flip-flops and the 24 macros behind
their gates included (``make check-clock-insertion``, functional mode, with
each corner's SPEF). hclk gives the latest and earliest arrival over its 338
sinks as the layout's timing reads them in the timing-model check, without
derates.

.. list-table::
   :header-rows: 1
   :widths: 12 8 27 27 26

   * - Revision
     - Clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - first
     - clk
     - 279.2 / 262.9 / 185.3
     - 211.3 / 199.4 / 141.1
     - 178.1 / 166.3 / 115.0
   * - first
     - hclk
     - 158.7 / 148.6
     - 127.0 / 119.5
     - 110.4 / 102.9
   * - second
     - clk
     - 285.4 / 264.4 / 188.4
     - 214.4 / 200.0 / 144.8
     - 176.7 / 166.2 / 120.8
   * - second
     - hclk
     - 157.2 / 145.3
     - 125.1 / 116.4
     - 108.4 / 101.6

Port timing
-----------

The budgets below are the time left outside the block, with clk at 813.8
ps and hclk at 2.5 ns. They count from the mean clock arrival at the
registers, so the integrator can time each port against the ideal clock at
the block's pin plus the block's insertion delay.

=================== ===== ============ ============ =========== ==============
Ports               Clock Input (ns)   Output (ns)  Driver      Load
=================== ===== ============ ============ =========== ==============
``tone_*``          clk   0.36         0.36         BUFx2 (L)   4 fF
``report_*``        clk   0.45         0.45         BUFx2 (L)   4 fF
``ahb_*``           hclk  1.1          1.25         BUFx2 (L)   10 fF
``irq``             hclk               1.25         BUFx2 (L)   10 fF
``scan_*``,         clk   0.45 (func),              BUFx2 (L)   4 fF
``test_mode``             3.0 (shift)
=================== ===== ============ ============ =========== ==============

``rst_n`` and ``hrst_n`` are asynchronous and are bounded at 0.8 ns to their
synchronizers. In shift mode both clocks run at 10 ns and every port has 3 ns
outside.

``report_ready`` reaches the report port registers in the cycle in which
it arrives (Interface, section Ports). It only selects, at each of the 34
port registers beside the east pins, between holding the word and taking
the prepared one, so the path inside the block is a buffer tree and one
select. Of the 813.8 ps period, 336.8 ps less setup remain for it after the
450 ps outside and the 27 ps of uncertainty. In ``timing-3-0`` the path
from the pin to a port register took 197.7 ps at detailed placement with
ideal clocks, a slack of +116.1 ps (first revision) and +118.9 ps (second).

The Liberty views keep the constraints' derates in their setup and hold
arcs and leave them out of their delay arcs (clock to output and the clock
pins' insertion), so the top derates the block's delays as it derates any
cell's and does not derate its checks. ``make check-timing-model`` holds each
view's setup and hold within 2 ps (optimistic) and 30 ps (pessimistic) of
the routed layout's own timing, and its clock to output and clock pins
within 2 ps. The views model functional mode only. Shift mode, the clk to
hclk crossings and the reset recovery paths are not in them, and the macros'
timing rests on their typical-only views at every corner.

Exceptions
~~~~~~~~~~

Every exception is written with its reason in the constraints:

- transfers between clk and hclk pass the request and acknowledge handshake
  and the synchronizers, so they are bounded by ``set_max_delay 0.8 ns
  -ignore_clock_latency`` with hold removed
- the reset inputs are asynchronous and bounded the same way
- ``scan_en`` and ``test_mode`` are held by case analysis in each mode

Resets
------

``rst_n`` (clk domain) and ``hrst_n`` (hclk domain) are asserted
asynchronously and released synchronously inside the block. Each must stay
low for at least 16 cycles of the slower clock that runs, 40 ns in
functional mode and 160 ns in shift mode, and the block leaves a domain's
reset 4 cycles of that domain's clock after its input rises. The resets may
be applied alone, together or in either order. The first access after
reset:

=========== ====================================================================
Reset       First access
=========== ====================================================================
``hrst_n``  an AHB transfer in the hclk cycle after the hclk domain has left
            reset (4 hclk cycles after ``hrst_n`` rises); during the reset
            the slave keeps ``HREADYOUT`` at 1 and ignores transfers
``rst_n``   a tone once ``tone_ready`` is 1; an AHB access to a clk-domain
            target once ``HSTATUS`` bit 0 reads 0, which it does for a
            transfer whose address phase is taken at the fifth hclk edge
            after ``rst_n`` rises or later; until then such an access gets
            ERROR
=========== ====================================================================

The interface specification (section Resets) gives the full outcome of each
reset.

Test
----

Full scan with 8 chains, stitched by location after the first global
placement. Every chain shifts on the rising edge of its clock with
``scan_en`` and ``test_mode`` at 1, and every clock gate, the macros' gates
included, is the kit's integrated clock gate with ``scan_en`` on its test
enable, so the macros are clocked in every shift cycle. Spare flip-flops are
in no chain. The kit's scan
flip-flop has only an inverted output, so a chain inverts once per
flip-flop, and ``make check-scan-shift`` shifts every chain of the final
netlists.

======= ====== ========================================= ================= ==================
Chain   Clock  Length                                    Scan in           Scan out
======= ====== ========================================= ================= ==================
0 to 6  clk    1,791 or 1,792 flip-flops (12,539 in all) ``scan_in[0]`` to ``scan_out[0]`` to
                                                         ``scan_in[6]``    ``scan_out[6]``
7       hclk   334 flip-flops                            ``scan_in[7]``    ``scan_out[7]``
======= ====== ========================================= ================= ==================

================ ============ ============ ===============================
Control          Functional   Shift        Meaning
================ ============ ============ ===============================
``scan_en``      0            1            scan flip-flops take the chain
``test_mode``    0            1            reset synchronizers' clear held
                                           off, so that each domain's reset
                                           is controlled through the
                                           synchronizers' plain stages
================ ============ ============ ===============================

Power
-----

Power at the sustained workload is the sign-off's ``power`` figure of the
closing run ``closing-11``, at the typical corner with extracted parasitics
and the clocks at their signed-off periods. The workload's own power is
32.87 mW in the first revision and
32.92 mW in the second. The
sign-off's ``power_mw`` adds the specification's basis of 61.71 mW on the
macros (section Macro power) and reads
94.58 mW and
94.63 mW. Release 2.0 drew 29.14 mW and
29.31 mW without the basis at 1,105.92 MHz (``closing-7``).

The tables below are generated by ``make power-tables`` and hold Release
2.0's figures of ``closing-7``, with release 1.0.1's from its layouts as
rebuilt by ``closing-5`` beside them. The table by kind gives the
sign-off's own figures, with and without the basis (leakage is part of the
other rows), and the tables by unit and by macro type sum its power report
(``power/instances.tsv``), which holds each instance's own power without
the basis. Cells that carry no unit in their name are synthesized gates,
repair buffers and spare cells, which the flat netlist does not place in a
unit. The figures are estimates, because the SRAM views are typical-only
and the activity comes from a simulation without cell delays, so it carries
no glitches.

.. include:: power_greenockite.rst

.. include:: power_greenockite_b.rst

Release 3.0
-----------

Release 3.0 runs clk at 1,228.8 MHz with Release 2.1's registers in its
RTL. Against Release 2.0 it changes at the boundary:

========================== ===================================================
Item                       Change
========================== ===================================================
clock                      clk at 1,228.8 MHz (813.8 ps), was 1,105.92 MHz
                           (904.2 ps), with hclk and scan shift unchanged
registers                  ``IRQ_SET`` at 0x0018 and ``STATUS`` bit 19
                           ``TONE_WAIT`` (Interface, section Registers)
outline                    derived again from Release 3.0's scan-inserted
                           netlist: die 331.236 x 237.330 um (first, was
                           330.318 x 236.790) and 301.698 x 237.330 um
                           (second, was 300.726 x 236.790)
pins                       edges, layers and order unchanged, with north,
                           south and west pins on the same coordinates in
                           both revisions
report port                the 34 port registers beside the east pins, with
                           ``report_ready`` as their last select
port budgets               unchanged in absolute terms, with crossings and
                           resets bounded at 0.8 ns (was 0.9 ns)
drop basis                 2.78 and 1.11 mW per macro, 61.71 mW in all (was
                           2.5, 1.0 and 55.5 mW)
timing views               at 813.8 ps
========================== ===================================================

Its closing run ``closing-11`` is one ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit e43443d with ``build/`` linked to an empty
folder; ``closing-12``, the same at commit 6bdfb4a on the corrected RTL,
built the same layouts and gave the same figures. Its figures stand beside the flow's own from ``timing-3-0``:

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Figure
     - Target
     - First revision
     - Second revision
   * - setup, slow corner, flow (``timing-3-0``, after the ECO stage)
     - no negative slack
     - +18.5 ps
     - +28.6 ps
   * - hold, slow / typical / fast, flow (``timing-3-0``)
     - no negative slack
     - +28.6 / +19.4 / +10.7 ps
     - +30.7 / +19.1 / +12.3 ps
   * - global route overflow, detailed route violations, flow
       (``timing-3-0``)
     - none
     - none, 0
     - none, 0
   * - setup, slow corner with 5% OCV, sign-off
     - no negative slack
     - +25.5 ps
     - +37.5 ps
   * - hold, every corner, sign-off
     - no negative slack
     - +9.3 ps
     - +12.2 ps
   * - SLVT share of the cells
     - at most 25%
     - 11.48%
     - 13.11%
   * - DRC
     - clean
     - 0 markers of the kit's deck, 0 router markers
     - 0 markers of the kit's deck, 0 router markers
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN on ``die_area_um2`` alone
     - SIGNOFF OPEN on ``die_area_um2`` alone

Clock insertion, static drop and power are in the sections Clocking,
Static drop and Power. The two revisions are
EQUIVALENT (mode strict), and the project checks gave
PASS.

Changes against Release 1.1
---------------------------

========================== ===================================================
Item                       Change
========================== ===================================================
outline                    derived again from Release 2.0's scan-inserted
                           netlist: die 330.318 x 236.790 um (first, was
                           330.264 x 236.520) and 300.726 x 236.790 um
                           (second, was 300.942 x 236.520)
pin coordinates            north pins at y 236.540 um (was 236.270), east
                           pins at x 330.068 um (first, was 330.014) and
                           300.476 um (second, was 300.692); west and south
                           pins, pin order, layers and sizes unchanged
supply sites               unchanged in x and y; the straps follow the new
                           height
power                      29.1 mW at the workload without the basis (was
                           100.0 mW); the sign-off adds 55.5 mW of basis on
                           the macros
macro clocks               each macro's clock gated at its pin; ``ce_in``
                           unchanged
interrupt                  ``IRQ`` bit 2 in the RTL, as in Release 1.1
spare cells                37 clusters, 592 cells, as the reserve for
                           metal-only changes (section Spare cells)
scan chains                1,757 flip-flops on clk chains, 1,758 on chains 3
                           and 6 (Release 1.1: 4 and 5), 334 on hclk
timing views               new figures; the port budgets and exceptions are
                           unchanged
========================== ===================================================

Release 2.1
-----------

Release 2.1 (levels ``greenockite_eco`` and ``greenockite_b_eco``) adds
``IRQ_SET`` at 0x0018 and ``STATUS`` bit 19 ``TONE_WAIT`` (Interface,
sections Registers and Where requests meet) on Release 2.0's spare cells,
with only the M2 to M5 and V1 to V4 masks new. It is built from commit
624f872, where its levels, configurations and checks stand and where its
closing run ``closing-10`` checked it. It is not signed off, because the
sign-off's ``frozen`` check counts the M1 enclosures of its new vias as M1
changes, a tool item (Release notes, section Release 2.1). Its views
replace Release 2.0's where the new registers are wanted and that item is
accepted. Release 3.0 carries both registers in its RTL.

========================== ===================================================
Item                       Change
========================== ===================================================
masks                      M2, M3, M4, M5, V1, V2, V3, V4 new; every other
                           layer as in Release 2.0 (the mask check of
                           ``closing-10``)
outline, pins, supply      unchanged
sites, clock tree
cells                      none added, removed, moved or resized; 50 spares
                           of ten clusters used (run ``eco-2``), 542 left
scan chains                chain 2 holds 1,758 flip-flops, the spare
                           flip-flop of ``TONE_WAIT`` among them; the others
                           as in Release 2.0
timing views               new figures (closing runs ``closing-9`` and
                           ``closing-10``, the same layouts); the port
                           budgets and exceptions are unchanged
========================== ===================================================

Hand-off
--------

Each revision's views are built by ``make final`` into ``build/LEVEL/views``
from the final layout, the timing models with clk at 813.8 ps:

=================================== ============================== ==========================
View                                Built by                       Checked by
=================================== ============================== ==========================
``greenockite.gds``                 the GDS merge of the final     sign-off ``drc``, ``lvs``
                                    layout with the kit's cells
``greenockite.lef``                 abstract of the final layout   ``make check-pins``
``greenockite_CORNER.lib``          timing model of the routed     ``make check-timing-model``
(slow, typical, fast)               layout, one run per corner
``greenockite.v``                   final netlist                  sign-off ``equiv``,
                                                                   ``gatesim``;
                                                                   ``make check-scan-shift``
``greenockite_CORNER.spef``         the router's extraction        ``make check-sdc-readback``
``greenockite.sdc``                 functional constraints as      ``make check-sdc-readback``
                                    applied to the layout
``constraints/shift.sdc``           shift mode, from the           ``make check-sdc-readback``
                                    repository
=================================== ============================== ==========================

The LEF abstract obstructs M1 to M7 over the whole outline and also M8 and
M9, where the supply pins lie inside the obstruction; the top joins the
supply on M9 only at the pins. The macros' Liberty views are typical only,
so every figure that rests on them, macro timing and power included, is an
estimate. Release 2.0's views, at 904.2 ps, are built the same way at
commit a771786.
