Greenockite-CLI integration notes
=================================

Greenockite-CLI is delivered as one flat hard block in two outlines. The
first revision (level ``greenockite``) is the planned outline. The second
(level ``greenockite_b``) gives up a full-height strip along the east edge to
the channel estimator and is built from the same scan-inserted netlist, so
the two revisions are logically equal and differ only in outline, east pin
positions and placement.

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
standard-cell area  8,870 um2 (50,867 cells)     the same netlist
macro area          30,264 um2 (21 x 1,404.5,    the same
                    2 x 351.1, 1 x 68.1)
core                327.8 x 234.4 um             298.2 x 234.4 um
die                 329.9 x 236.5 um             300.4 x 236.5 um
east strip          none                         29.6 um
=================== ============================ ============================

The figures are from the placement run recorded in the run table as
``place-2``; they move slightly with every synthesis.

Macros
~~~~~~

Macros stand in two rows along the north and south core edges, 84 um tall
each, with a logic band of about 64 um between them. The 256x128 macros have
every pin on their left edge (M4), read data in the lower 37 um, so north-row
macros are placed R0 or MY and south-row macros MX or R180, which turns the
read data towards the band. Facing pin edges share a channel of 10 um. Every
macro keeps a halo of 2 um.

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
revision's east edge (298 um), so only the east logic zone narrows. The
macros are found by master and instance name in ``flow/floorplan.tcl``.

Logic band
~~~~~~~~~~

The tone writer sits at the west end of the band next to the tone pins, the
transform under its three north-row macros, the search between the profile
macros and the east edge, and the register file under the resource table at
the north edge. The placer is free within the band.

Pins
~~~~

==== ========================================= ======= ======================
Edge Ports                                     Layer   Placement
==== ========================================= ======= ======================
west ``tone_*``                                M4      band, y 94.9 to 141.5
north ``ahb_*``, ``irq``                       M5      x 229.6 to 266.8
east ``report_*``, ``scan_*``                  M4      band, y 103.2 to 133.2
south ``clk``, ``rst_n``, ``hclk``, ``hrst_n`` M7      x 145.0 to 148.0
==== ========================================= ======= ======================

North, south and west pins lie inside the second revision's width and have
the same coordinates in both revisions. East pins keep their order on each
revision's east edge. ``make check-floorplan`` compares them.

Power grid
----------

============ ======================= ==========================================
Layer        Straps                  Purpose
============ ======================= ==========================================
M1, M2       rails                   standard-cell rows
M5, M6       0.22 and 0.29 um, 6.48  reach the macros' M4 supply pins
             um pitch
M7           0.54 um, 21.6 um pitch  joins M6 to M8
M8, M9       1.6 um, 25.9 um pitch   block supply pins
============ ======================= ==========================================

Vias from M6 to M7 use a cut pitch of 0.078 um and from M8 to M9 0.114 um,
because the generator's default pitch breaks the via spacing rules of the
kit's deck. The static drop is judged with feed points at bump sites on M9 at
a 50 um pitch per rail, with every 256x128 macro at 2.5 mW and every smaller
macro at 1.0 mW.

Clocking
--------

``clk`` and ``hclk`` enter on M7 at the south edge near x = 145 um, cross the
south macro row on M7 and meet the clk root at the south boundary of the
band. The tree is built from BUFx12-class buffers with clock wires estimated
on M5. Macro clock pins are taken off the net before the tree is built and
hung on the register tree afterwards, so that the macros arrive within the
registers' spread rather than on a separate early tree. The insertion delay
budget is 350 ps to every sink at the slow corner, so that the block balances
with the FFT and channel-estimator blocks. hclk has its own small tree to the
register file at the north edge.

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

Exceptions
~~~~~~~~~~

Every exception is written with its reason in the constraints:

- transfers between clk and hclk pass the request and acknowledge handshake
  and the synchronizers, so they are bounded by ``set_max_delay 0.9 ns
  -ignore_clock_latency`` with hold removed;
- the reset inputs are asynchronous and bounded the same way;
- ``scan_en`` and ``test_mode`` are held by case analysis in each mode.

Test
----

Full scan with 8 chains: chains 0 to 6 on clk and chain 7 on hclk, stitched
by location after the first global placement. ``scan_en`` and ``test_mode``
are 1 in shift mode. ``test_mode`` holds the reset synchronizers' asynchronous clear off, so
scan controls each domain's reset through the synchronizers' two plain
stages. Every
clock gate is the kit's integrated clock gate with ``scan_en`` on its test
enable.

Hand-off
--------

Each revision delivers, built by ``make views``: GDS, a LEF abstract,
Liberty at the slow, typical and fast corners, the netlist, SPEF per corner
and the constraints of both modes. The macros' Liberty views are typical
only, so every figure that rests on them, macro timing and power included, is
an estimate.
