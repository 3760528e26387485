Greenockite-CLI integration notes
=================================

Greenockite-CLI is delivered as one flat hard block in two outlines. The
first revision (level ``greenockite``) is the planned outline. The second
(level ``greenockite_b``) gives up a full-height strip along the east edge to
the channel estimator and is built from the same scan-inserted netlist, so
the two revisions are logically equal and differ only in outline, east pin
positions, placement and the sizes and buffers that timing repair chose.
The figures below come from the layouts of the closing run ``closing-1``
(commit c5a2d26, ``runs/closing-1.rst``), which the closing run ``closing-3``
of Release 1.0.1 repeats, unless a row names another run.

Release 1.1 adds the table-overflow interrupt (``IRQ`` bit 2) as a
functional ECO on the routed layouts of Release 1.0.1, one level for each
revision: ``greenockite_eco`` and ``greenockite_b_eco``. These are the
levels to integrate. Their ports, pins, pin order and outline are those of
Release 1.0.1, and every Release 1.0.1 cell keeps its place, so the sections
below hold for them as written except where the section Release 1.1 says
otherwise.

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
standard-cell area  8,945.9 um2 (51,977 cells)     the same netlist
macro area          30,264 um2 (21 x 1,404.5,    the same
                    2 x 351.1, 1 x 68.1)
core                328.104 x 234.360 um         298.782 x 234.360 um
die                 330.264 x 236.520 um         300.942 x 236.520 um
die area            78,114 um2                   71,179 um2
east strip          none                         29.322 um
=================== ============================ ============================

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
revision's east edge (299.9 um), so only the east logic zone narrows. The
macros are found by master and instance name in ``flow/floorplan.tcl``.
The floorplan pictures (``make doc-pictures``) show the macros by unit and
the cells coloured by unit:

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
the north edge. The placer is free within the band.

Pins
~~~~

===== ========================================= ======= ======================
Edge  Ports                                     Layer   Placement
===== ========================================= ======= ======================
west  ``tone_*``                                M4      band, y 94.9 to 141.5
north ``ahb_*``, ``irq``                        M5      x 229.6 to 266.8
east  ``report_*``, ``scan_*``                  M4      band, y 103.2 to 133.2
south ``clk``, ``rst_n``, ``hclk``, ``hrst_n``  M7      x 145.0 to 148.0
===== ========================================= ======= ======================

North, south and west pins lie inside the second revision's width and have
the same coordinates in both revisions. East pins keep their order on each
revision's east edge. ``make check-pins`` compares them on the final layouts
and on both LEF abstracts. The full pin tables, with every bus's first and
last bit and the supply straps, are generated from the final layouts by
``make pin-tables`` into `pins_greenockite.rst <pins_greenockite.rst>`_ and
`pins_greenockite_b.rst <pins_greenockite_b.rst>`_.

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
power of the simulated workload, fed at the sites above. The figures are
those of the closing run ``closing-3``, with locations in um:

=========== ========================================== ==========================================
Revision    VDD, worst drop and where                  VSS, worst rise and where
=========== ========================================== ==========================================
first       10.17 mV (1.45%), clock buffer             10.24 mV (1.46%), hold buffer
            ``macro_clock_49693`` at (262.44, 1.89)    ``hold17652`` at (263.93, 219.78)
second      10.18 mV (1.45%), clock buffer             9.93 mV (1.42%), clock buffer
            ``macro_clock_49744`` at (262.44, 1.89)    ``macro_clock_49744`` at (262.44, 1.62)
=========== ========================================== ==========================================

The figures are estimates, because the SRAM views are typical-only and the
workload's activity comes from a simulation without cell delays, so it
carries no glitches.

The limit is 3% of 0.7 V per rail for this block alone, so each rail keeps
more than half of it. In a hierarchy the
chip's own drop down to the block's M9 comes on top, so the plan must keep
its share within the chip's budget. The drop map of the first revision:

.. image:: images/greenockite_drop.png
   :width: 600

Macro power
~~~~~~~~~~~

The specification budgets 2.5 mW per 256x128 macro and 1.0 mW per smaller
macro. The sign-off counts each macro with its own Liberty power at the
workload, with nothing added, and every macro lies above its basis, so no
macro is counted below the specification. Each macro type's least and most
power stand in the tables of the section Power, beside the basis.

Clocking
--------

``clk`` and ``hclk`` enter on M7 at the south edge near x = 145 um, cross the
south macro row on M7 and meet the clk root at the south boundary of the
band. The tree is built from BUFx12-class buffers with clock wires estimated
on M5. Macro clock pins are taken off the net before the tree is built and
hung on the register tree afterwards, so that the macros arrive within the
registers' spread rather than on a separate early tree. hclk has its own
small tree to the register file at the north edge.

The insertion delay budget is 350 ps to every sink at the slow corner. The
FFT and channel-estimator trees can be balanced to the latest and mean
arrivals below (``make check-clock-insertion``, functional mode, with each
corner's SPEF):

======== ====== ================ ================ ================
Revision Clock  Slow (ps)        Typical (ps)     Fast (ps)
======== ====== ================ ================ ================
first    clk    283.8 / 263.3 /  226.3 / 199.6 /  196.1 / 165.9 /
                209.2            163.3            136.0
first    hclk   149.7 / 138.6    120.2 / 110.7    104.9 / 96.1
second   clk    263.8 / 253.0 /  212.0 / 190.9 /  184.2 / 157.8 /
                202.4            155.6            128.5
second   hclk   132.4 / 122.3    106.7 / 98.2     93.5 / 85.5
======== ====== ================ ================ ================

clk gives the latest, mean and earliest arrival over its 12,325 sinks (12,301
flip-flops and 24 macros), hclk the latest and earliest over its 333 sinks;
the hclk figures are the clock pins' insertion of the timing model, which
``make check-timing-model`` holds within 0.1 ps of the layout.

Port timing
-----------

Budgets count from the mean clock arrival at the registers, so the
integrator can time each port against the ideal clock at the block's pin
plus the block's insertion delay.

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

``rst_n`` and ``hrst_n`` are asynchronous and are bounded at 0.9 ns to their
synchronizers. In shift mode both clocks run at 10 ns and every port has 3 ns
outside.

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
  and the synchronizers, so they are bounded by ``set_max_delay 0.9 ns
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
            target once ``HSTATUS`` bit 0 reads 0, which it does from the
            fourth hclk edge after ``rst_n`` rises, after the clk domain has
            left reset; until then such an access gets ERROR
=========== ====================================================================

The interface specification (section Resets) gives the full outcome of each
reset.

Test
----

Full scan with 8 chains, stitched by location after the first global
placement. Every chain shifts on the rising edge of its clock with
``scan_en`` and ``test_mode`` at 1, and every clock gate is the kit's
integrated clock gate with ``scan_en`` on its test enable. The kit's scan
flip-flop has only an inverted output, so a chain inverts once per
flip-flop, and ``make check-scan-shift`` shifts every chain of the final
netlists.

======= ====== ====== ================= ==================
Chain   Clock  Length Scan in           Scan out
======= ====== ====== ================= ==================
0 to 6  clk    1,757  ``scan_in[0]`` to ``scan_out[0]`` to
                      ``scan_in[6]``    ``scan_out[6]``
7       hclk   329    ``scan_in[7]``    ``scan_out[7]``
======= ====== ====== ================= ==================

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
closing run ``closing-3``, at the typical corner with extracted parasitics
and the clocks at their signed-off periods: 100.04 mW in the first revision
and 100.35 mW in the second, of which the macros draw 78.86 mW and 78.99 mW.
The tables below are generated by ``make power-tables`` from the same run.
The table by kind gives the sign-off's own figures (leakage is part of the
other rows), and the tables by unit and by macro type sum its power report
(``power/instances.tsv``). Cells that carry no unit in their name are
synthesized gates and repair buffers, which the flat netlist does not place
in a unit. The figures are estimates, because the SRAM views are
typical-only and the activity comes from a simulation without cell delays,
so it carries no glitches.

.. include:: power_greenockite.rst

.. include:: power_greenockite_b.rst

Release 1.1
-----------

The ECO adds 43 cells to each revision (7 scan flip-flops and 36 gates) and
removes 2, and places the new cells in the free sites of the logic band
without moving any other cell (``runs/eco-1.rst``). The new flip-flops join
the scan chains of their clocks:

======= ====== ============== ==============
Chain   Clock  Release 1.0.1  Release 1.1
======= ====== ============== ==============
0 to 3  clk    1,757          1,757
4, 5    clk    1,757          1,758
6       clk    1,757          1,757
7       hclk   329            334
======= ====== ============== ==============

The ECO levels keep the timing of Release 1.0.1 within a few ps. In the
closing runs ``closing-4`` and ``closing-5`` (equal layouts) setup at the slow corner was +29.0 ps (first) and
+40.4 ps (second), hold at the fast corner +11.4 ps and +12.0 ps, and no new
path was among the worst. Their workload power is 100.05 mW and 100.36 mW,
and the static drop and its worst points are those of the section Static
drop to the printed digit. The utilization of the second revision rises to
56.004% against its target of 56%, because its frozen outline leaves no
room for the seven new flip-flops within the target. This miss is open and
not signed off; a larger outline for the second revision would close it.

Each ECO level's views are built by ``make eco-final`` into
``build/greenockite_eco/views`` and ``build/greenockite_b_eco/views``, with
the file names and checks of the table below; the project checks run on
them with ``make eco-checks``.

Hand-off
--------

Each revision's views are built by ``make views`` into ``build/LEVEL/views``
from the final layout:

=================================== ============================== ==========================
View                                Built by                       Checked by
=================================== ============================== ==========================
``greenockite.gds``                 the GDS merge of the final     sign-off ``drc``, ``lvs``
                                    layout with the kit's cells
``greenockite.lef``                 abstract of the final layout   ``make check-pins``
``greenockite_CORNER.lib``          timing model of the routed     ``make check-timing-model``
(slow, typical, fast)               layout, one corner a session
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
estimate.
