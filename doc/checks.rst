Project checks
==============

The sign-off command leaves a few targets of ``greenockite`` unmeasured. The
project checks measure them on the final files of both revisions:
``build/greenockite`` for the first and ``build/greenockite_b`` for the
second. ``make project-checks`` runs all of them, one make target each, and
``make signoff`` is meant to call it once the sign-off runs are done. The
checks rebuild nothing. A file that is missing or can't be read fails its
check, so the flow must have written the final files first.

Each check prints one line per item, starting with PASS or FAIL, and ends
with a line that names the check and gives PASS, OPEN (every failed item
listed as open, see below) or FAIL. It exits non-zero on FAIL. Scratch files and logs go to ``build/h_checks``.

========================= ======================= ==================================== ==========================================
Target                    Check                   Limit                                Reads
========================= ======================= ==================================== ==========================================
``check-scan-shift``      scan shift              every chain shifts a pattern         ``final.v``, ``scan_chains.txt`` of the
                                                  through, upright or inverted as      first revision, the kit's cell models,
                                                  traced                               ``models/``
``check-reset-x``         control outputs after   no unknown value after both resets   RTL, ``final.v``, cell and macro models
                          reset                   at their minimum length
``check-clock-insertion`` clk insertion delay     at most 350 ps to every sink, each   ``final.def``, ``final_CORNER.spef``,
                                                  corner                               ``constraints/func.sdc``, Liberty,
                                                                                       cell LEFs
``check-macro-clock``     macro clock gates       every macro clock pin on an ICGx8DC  ``final.v``, cell and macro LEFs
                                                  gate of its own, 24 macros on 24
                                                  gates
``check-slvt``            SLVT share              at most 25% of the standard cells    ``final.v``
``check-utilization``     utilization             51% (first), 56% (second), within    ``scan.v`` of the first revision,
                                                  the outline's rounding               ``outline.json``, ``final.def``
``check-clock-slew``      clock-path slew         the constraints' own limit, if any   ``constraints/*.sdc`` and what they
                                                                                       source; clock reports where a limit is set
``check-pins``            pins between revisions  equal north, south and west pins,    both ``final.def`` and
                          and LEF abstracts       equal east order, each abstract      ``views/greenockite.lef``
                                                  equal to its layout
``check-timing-model``    timing model of the     an arc for every timed relation;     ``views/greenockite_CORNER.lib``,
                          views                   setup and hold 2 ps optimistic to    ``final.def``, ``final_CORNER.spef``,
                                                  30 ps pessimistic at most, clock to  ``constraints/func.sdc``, Liberty
                                                  output and clock pins within 2 ps
``check-sdc-readback``    hand-off constraints    every object matched, no message;    ``views/greenockite.sdc``, ``.v`` and
                                                  worst slack 15 ps below to 3 ps      ``_CORNER.spef``, ``shift.sdc``, the
                                                  above the sign-off's                 sign-off's ``report.json``
========================= ======================= ==================================== ==========================================

The limits are those of the specification and the interface specification.
The second revision has no scan stitch of its own: it is built from the
first revision's scan-inserted netlist, so its chains are compared with the
first revision's ``scan_chains.txt`` and its utilization is taken from the
same ``scan.v``.

Release 2.1
-----------

Release 2.1's ECO levels were checked at commit 624f872 in its closing run
``closing-10``. The same checks ran on both ECO levels as a check set of
their own, with two more: a floorplan check that counted used spares as
logic, and a mask check that compared the GDS of releases 2.0 and 2.1 layer
by layer on merged geometry. The mask check stood in for the sign-off's
``frozen`` item ``layer/M1``, because a new VIA12 adds an M1 enclosure
inside a cell pin, which changes the M1 shapes and not the M1 mask. It was
seen to fail on a copy of the first revision's ECO GDS with one M1
rectangle of 0.2 x 0.018 um added (``FAIL mask M1: 1 polygons and 0.003600
um2 differ``). Both passed in ``closing-10``. The ECO levels, these checks
and their make targets left the head with release 3.0, and they stay at
commit 624f872.

Open items
----------

A failed item of a project check stays open, not failed, when
``signoff/pending`` lists it in a row of the project's own: the key
``SET:CHECK:LEVEL`` and a reason, where ``SET`` is ``project-checks`` (the
only set), ``CHECK`` the check's name as its last line gives it
(``utilization``), and ``LEVEL`` the revision's name that the item's label
begins with. The sign-off reads the same file and leaves rows whose name is
none of its configurations to the project. Only the utilization and macro
clock items carry a level so far, so an item of any other check can't be
listed and fails.

A check whose failed items are all listed ends ``OPEN`` and exits 0, with an
``OPEN`` line for each such item that gives the row's reason. It fails when
a failed item is not listed, when a row of its set and check names a level
whose items all passed or were not judged, when a row of its set and check
has no level or no reason, or when the pending list is missing.
``make project-checks`` ends ``OPEN`` when no check failed and some ended
``OPEN``, and ``make signoff`` ends ``OPEN`` (exit 0) when nothing failed and
a sign-off level or the project checks ended open. It ends ``PASS`` only
when every level gave ``SIGNOFF PASS`` and the project checks passed. A row
that names a check that does not exist is found by no check.

The pending lists below were tried in release 1.1, with
``check-utilization`` on the ECO layouts of closing-4 (commit b20ff4c,
``make check-utilization CHECK_BUILD=build/eco_checks CHECK_SET=eco-checks
CHECK_PENDING=FILE`` at that commit) and the lists kept outside the
repository. Every bad list failed:

======================================================= ==================================================
Pending list                                            Result
======================================================= ==================================================
empty                                                   FAIL, 1 of 5 items failed
``eco-checks:utilization:greenockite_b`` and a reason   OPEN, exit 0
that row and one for ``greenockite``, which passes      FAIL: the second row names no failed item
``eco-checks:utilization`` and a reason                 FAIL: the row is not ``SET:CHECK:LEVEL``
``eco-checks:utilization:greenockite_b`` without reason FAIL: the row has no reason
a row for ``greenockite_x``, which is not judged        FAIL: the row names no failed item
a file that does not exist                              FAIL: no such pending list
the first revision's release 1.0.1 checks with the row  PASS: the row is of the other set
======================================================= ==================================================

``make project-checks`` with the utilization and SLVT share checks on the
same layouts ended ``project checks: OPEN`` with the row in place, and
``project checks: FAIL: check-utilization`` with an empty list.

Release 1.1 listed one row, the second revision's ECO utilization (56.004%
against 56%) under ``eco-checks``. It left with the ECO levels.

Scan shift
----------

``scripts/check_scan_shift.py`` traces each chain in the final netlist from
``scan_in[i]`` through buffers, inverters and scan flip-flops to
``scan_out[i]``. It counts the flip-flops and the inversions (every flip-flop
inverts, because the kit's scan flip-flop has only ``QN``), finds the clock
port of each flip-flop, and compares length, clock and end registers with
``scan_chains.txt``. A fork, a second visit, a chain that ends elsewhere, a
register of the other clock and a scan flip-flop in no chain fail.

A used spare flip-flop is a scan flip-flop like any other and must stand in
a chain, where it counts in the chain's length. Unused spare flip-flops are
left out of the flip-flops in no chain, and the check prints how many it left
out (see Spare cells). A change that chains a spare must list the longer
chain in ``scan_chains.txt``, because length and end registers are compared
exactly. The floorplan check (``make check-floorplan``) treats spares the
same way in its chain check.

``tb/scan_shift_tb.sv`` then shifts the final netlist in the simulator, in
four states and zero delay, with ``scan_en`` and ``test_mode`` at 1 and the
kit's RVT cell models. LVT and SLVT cells are simulated through generated
modules around the RVT models, because the kit models only RVT. Chains 0 to 6
are shifted on ``clk`` with ``hclk`` stopped, then chain 7 on ``hclk`` with
``clk`` stopped, at 10 ns. A random pattern of the chain's length plus 256
bits is shifted in, and every bit that leaves ``scan_out`` after the chain
has filled must equal the bit sent one chain length earlier, inverted where
the chain holds an odd number of inversions. An unknown bit fails.

The simulation has no delays, so it checks stitching, order, polarity and
clock, not shift timing, which the sign-off command times in shift mode.

Control outputs after reset
---------------------------

``tb/reset_xcheck_tb.sv`` holds every input idle and known, with ``scan_en``
and ``test_mode`` at 0, asserts both resets from the start and releases them
together after 40 ns (16 cycles of ``hclk``, the minimum length in
functional mode). From the release it samples each control output at every
falling edge of its own clock for 500 ns: ``tone_ready``, ``report_valid``
and ``report_last`` on ``clk``, and ``ahb_hreadyout``, ``ahb_hresp`` and
``irq`` on ``hclk``. The run is four-state, so every register starts unknown.
It runs on the RTL and on each final netlist. ``scripts/check_reset_x.py``
fails any of these outputs with an unknown sample. ``scan_out`` is sampled
and printed but not judged: once the chains are stitched it carries the last
register of each chain, a data register without reset, so in functional mode
it is unknown until the logic loads that register.

clk insertion delay
-------------------

``flow/check_clock_insertion.tcl`` reads one final layout with its
parasitics at one corner in OpenROAD, with the functional constraints and
propagated clocks. The derates of the constraints apply, so the figures are
5% pessimistic. A sink is the clock pin of a flip-flop or a macro; clock gates
belong to the tree. For every ``clk`` sink it takes the latest and the
earliest arrival of the rising edge. The report gives the largest late
arrival with its sink, the smallest early arrival, and the mean late
arrival. ``scripts/check_clock_insertion.py`` fails a corner whose largest
arrival is over 350 ps, and any register that neither clock reaches. The
three corners run side by side, one session each. Spare flip-flops are on
``clk`` from the spare stage on, so they are sinks like the others. An unused
spare flip-flop that no clock reaches is left out of the registers on
neither clock and counted apart, while a used one fails (see Spare cells).
The judge reads ``final.def`` and the cell LEFs to tell the two apart.

The flow extracts every corner with the kit's one set of rules, so the three
parasitics files are equal and the corners differ only in their Liberty.

Spare cells
-----------

The spare stage places 37 clusters of spare cells, whose instance names
begin with ``spare_``. A spare starts with its inputs on the cluster's tie
net and its outputs open, and the three spare flip-flops of a cluster have
their clock pins on ``clk`` and stand in no chain. A metal-only change can
put a spare to use, and a used spare is then checked as logic. The scan
shift, clk insertion delay and floorplan checks leave out only the spares
that are still unused.

A spare cell is used when one of its data inputs is on a net that no tie cell
(TIELO or TIEHI) drives, or when one of its outputs drives a port or a cell
other than an unused spare. The clock pin does not count, because the spare
stage puts every spare flip-flop on ``clk``. A net without a driver counts as
untied. The cluster's own tie cell is therefore used only when its net
reaches logic or a used spare. The rule is written once, in
``scripts/check_support.py``. The scan shift check applies it to the final
netlist, the other two to the layout.

=================== ============================================ ============================================
Check               Unused spare flip-flops                      Used spare flip-flops
=================== ============================================ ============================================
scan shift          left out of the flip-flops in no chain,      must stand in a chain and count in its
                    counted                                      length
clk insertion delay sinks where the tree reaches them, left out  sinks, and fail where no clock reaches them
                    of the registers on neither clock
floorplan check     left out of the flip-flops in no chain,      must stand in a chain
                    counted
=================== ============================================ ============================================

Macro clock gates
-----------------

``scripts/check_macro_clock.py`` reads each final netlist with the cell and
macro LEFs. Every macro clock pin must be driven from ``GCLK`` of an
ICGx8DC gate (any threshold flavour) whose ``GCLK`` drives that pin alone.
The gate's ``ENA`` must meet the macro's ``ce_in`` through buffers or
inverter pairs, its ``SE`` must come from ``scan_en`` and its ``CLK`` from
the ``clk`` port through the tree, each with an even number of inversions.
The netlist must hold exactly 24 macros on 24 distinct gates. A statement
that the netlist reader passes over, and a cell without a LEF, fail the
check.

The timing of the gates' enables is the sign-off's to judge (setup at the
slow corner, with the gates' clock-gating checks). ``make
macro-gate-enables`` is a report beside it, not a check, and judges nothing.
It times each layout after the clock tree with propagated clocks and
placement parasitics at the slow corner, and lists the setup slack at the
enable of each of the 24 gates in ``build/LEVEL/4_cts.enables.txt``. It
stops with an error where it finds another number of gates. In run
``timing-3-0`` at 813.8 ps the worst enable had +126.1 ps (tone bank 8) in
the first revision and +95.7 ps (tone bank 9) in the second.

SLVT share
----------

``scripts/check_slvt_share.py`` counts the standard cells of each final
netlist by threshold flavour and fails a share of SLVT cells over 25%. The
final netlist holds no tap, filler or decap cells, and the macros are not
counted.

Utilization
-----------

``scripts/check_utilization.py`` takes the cell area of the scan-inserted
netlist and the macro area from the LEF sizes, and the core from the rows of
each final layout, which must equal the core in ``outline.json``. The outline
rounds the core width up to whole sites and, in the first revision, the
height up to whole rows, so the utilization may fall short of its target by
that rounding and never exceed it. The check fails outside that band.

Clock-path slew
---------------

``scripts/check_clock_slew.py`` reads every file in ``constraints/`` and the
files they source for ``set_max_transition`` on clock paths (on clocks, or on
the design without ``-data_path``). Where there is none it passes with that
note. Where there is one, the clock reports of that mode are made as for the
insertion delay, and the largest slew on any pin of the clock network
(tree cells and sinks) at each corner is held to the limit.

Pins and LEF abstracts
----------------------

``scripts/check_pins.py`` runs the pin comparison of the floorplan check
(``scripts/check_floorplan.py``) on the two final layouts: every pin on its
edge, north, south and west pins at equal layer and coordinates, east pins in
equal order. Both layouts must have the same pins.

It then reads the LEF abstract of each revision, ``views/greenockite.lef`` as
``make views`` writes it with bloated obstructions, and compares it with the
final layout of the same revision. Coordinates are compared in the layout's
database units, without tolerance.

================= ==========================================================
Item              Limit
================= ==========================================================
outline           one macro, named as the design, ``CLASS BLOCK``, no origin
                  or foreign offset other than 0 0, ``SIZE`` equal to the die
                  area
signal pins       the layout's pins and no others, each with the layout's
                  direction, layer and rectangle, ``USE SIGNAL``, on the edge
                  of its port and at most on M7
supply pins       ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``),
                  ``INOUT``, on M8 and M9 only, with exactly the straps of the
                  layout
obstructions      M1 to M7 each obstructed over the whole outline and nowhere
                  outside it
between revisions north, south and west pins of the second abstract at the
                  first abstract's layer and rectangle, east pins in the first
                  abstract's order
================= ==========================================================

Obstructions on other layers are printed, not judged. The reader knows the
statements that an abstract holds and fails the check on any other one, so a
polygon or a via in a pin is refused rather than skipped. ``SHAPE``,
``PROPERTY``, ``SYMMETRY``, ``SITE`` and antenna statements are read and not
judged. The abstracts are compared with the layouts, not with the GDS.

``make check-pins`` passed with 13 items on the final files whose
``final.def`` has the SHA-256 prefix ``6ad0dbe9e4a1`` (first revision) and
``17487e07f9a8`` (second), the layouts of run ``checks-4``, with abstracts of
prefix ``7308eff1613c`` and ``7717bc7722a8``. Each abstract holds the 237
signal pins of its layout (82 west, 98 north, 53 east, 4 south), ``VDD`` and
``VSS`` with 9 straps each on M8 and 13 (first) or 12 (second) on M9, and M1
to M7 obstructed over the whole outline. 184 north, south and west pins and
the order of the 53 east pins are equal between the abstracts. Both
abstracts also obstruct M8, M9 and the threshold-voltage layers over the
whole outline, the supply straps included.

Each item was seen to fail on a damaged copy of these abstracts, kept outside
the repository:

=============================================== ==============================================
Damaged abstract                                Result
=============================================== ==============================================
second: ``ahb_haddr[0]`` moved by 0.144 um      ``ahb_haddr[0]`` off its layout rectangle, and
                                                ``ahb_haddr[0] moved`` between the abstracts
second: ``scan_out[0]`` and ``scan_out[1]``     both off their layout rectangles, and
swapped                                         ``east pins change order``
second: ``tone_valid`` left out                 missing in the abstract and between them
first: ``irq`` on M6                            ``irq on ['M6'], the layout ['M5']``
first: ``ahb_hrdata[3]`` an input               ``ahb_hrdata[3] INPUT, the layout OUTPUT``
first: the M8 straps of ``VDD`` removed         ``VDD on ['M9']``, 9 straps missing
first: the M5 obstruction removed               ``no obstruction on M5``
first: the M3 obstruction cut to half height    ``M3 open over 39057.021 um2``
first: ``SIZE`` 0.054 um wider                  the size differs from the die area
first: cut off before the obstructions          could not be read, ``the file ends early``
first: file missing                             an input could not be read
=============================================== ==============================================

Timing model
------------

Each revision hands off one Liberty model a corner,
``views/greenockite_CORNER.lib``, written from the routed layout in a session
of that corner with the functional constraints less their driving cells.
``flow/check_timing_model.tcl`` times the same layout in OpenROAD,
``final.def`` with ``final_CORNER.spef``, one session a corner and three side
by side. It reads ``constraints/func.sdc`` as the views do, without
``set_driving_cell``, because a driving cell's delay lies on the port's wire
and can't be told apart from the block's own. Every input takes a transition
of 40 ps instead, which is an index of the model's tables. Port budgets count
from the ideal clock edge, so that no reconvergence credit enters a port's
figures, and the budgets themselves cancel out.

For every input other than a clock and the two test controls, which the
constraints hold at 0, the script finds the worst path from each edge at the
port to every endpoint. For each capturing clock it keeps the setup that the
port needs at the block's clock pin (data delay, less the capture clock's
arrival, plus the library setup) and the hold (capture clock's arrival, less
the data delay, plus the library hold), with the derates of the constraints.
It then removes the derates and takes, for every output, the latest and the
earliest arrival after the launching edge at the clock pin, and for each clock
the earliest and the latest arrival of the rising edge at every register and
macro clock pin. A clock gate belongs to the tree.

``scripts/check_timing_model.py`` reads each view and looks its tables up at
the same transitions. An output's table is read at the load of the constraints
plus the port's pin capacitance in the model, because the model counts the
block's own load on the port as pin capacitance.

The model keeps the derates of the constraints in its setup and hold and
leaves them out of its delays, clock to output and clock tree. The top must
therefore derate the block's delays as it derates those of any cell, and must
not derate its checks. This was found by timing a sample of ports of the
first revision at the slow corner both ways. With the derates, setup and hold
agreed to 0.1 ps and clock to output missed by 16 to 24 ps. Without them,
clock to output agreed to 0.6 ps and setup and hold missed by 13 ps or more.

================= ===========================================================
Item              Limit
================= ===========================================================
view              library named ``greenockite_CORNER``, in ps and fF
ports             the layout's ports and no others
arcs              an arc for every relation that the layout times (setup and
                  hold of each input to each capturing clock, late and early
                  clock to output, earliest and latest clock tree path) and
                  no other
setup, hold       at most 2 ps optimistic and 30 ps pessimistic
clock to output   within 2 ps, late and early
clock pins        earliest and latest clock tree path of ``clk`` and ``hclk``
                  within 2 ps of the layout's insertion delay
================= ===========================================================

The pulse width and minimum period arcs of the clock pins are not compared.

Both timers read the same cells and wires, and where they time them alike
they agree within 1 ps: in run ``handoff-1`` within 0.9 ps on every clock to
output and 0.1 ps at the clock pins. Hence no figure may be more than 2 ps
optimistic, which also covers the interpolation along the load axis. On the
AHB inputs the model is more pessimistic than OpenROAD. Their input buffers
drive transitions of 120 to 155 ps into AND-OR cells, and the model's writer
times one such arc (``AO332x1`` from B2, at 156 ps) 15 ps slower. There the
model's setup and hold came out up to 22.7 ps above the layout's, and no
figure came out more than 0.2 ps below. Pessimism costs the top margin but
can't hide a miss, so setup and hold may be up to 30 ps pessimistic. The cause
was traced on that one arc only, not on every port.

The model leaves out the following, which the top has to take from elsewhere:

- Shift mode. The functional constraints hold ``scan_en`` and ``test_mode``
  at 0, so these two ports have no arcs, and the scan ports carry their
  functional relations only. Shift mode is timed on the block itself with
  ``constraints/shift.sdc``.
- The crossings between ``clk`` and ``hclk``. They run from register to
  register inside the block under a maximum delay of 800 ps (900 ps before
  release 3.0), touch no port, and are signed off with the block.
- The resets. ``rst_n`` and ``hrst_n`` appear as setup arcs to the clocks
  that their synchronizers use, derived from their maximum delay of 800 ps
  and with the capture clock's arrival counted in, which that constraint
  ignores. They have no hold arc. The top constrains its resets itself.
- The SRAMs' corners. The macros have a typical view only, with a derate of
  10%, in every corner. No port path passes an SRAM in either revision, so
  they enter the models only as the earliest sink of the ``clk`` tree, whose
  delay follows the corner.
- Unused inputs. ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]`` and
  ``ahb_htrans[0]`` reach no register and have no arcs.

Run ``handoff-1`` read the layouts of run ``checks-4`` (``final.def``
prefixes ``6ad0dbe9e4a1`` and ``17487e07f9a8``, ``clk`` at 904.2 ps) and the
views written from them, and passed with 54 items. Each view has 237 pins
and 453 arcs for the 453 relations of 225 functional ports. Model minus layout, in ps:

=========== ======== ============ ============ =============== ===============
Revision    Corner   Setup        Hold         Clock to output Clock pins
=========== ======== ============ ============ =============== ===============
first       slow     -0.1 to 16.4 -0.1 to 20.5 -0.8 to 0.5     0.0
first       typical  -0.1 to 10.7 -0.1 to 14.6 -0.6 to 0.5     0.0
first       fast     -0.1 to 8.0  -0.1 to 9.5  -0.5 to 0.4     -0.1 to 0.0
second      slow     -0.2 to 16.9 -0.1 to 22.7 -0.9 to 0.6     0.0 to 0.1
second      typical  -0.1 to 13.0 -0.1 to 15.2 -0.5 to 0.3     0.0 to 0.1
second      fast     0.0 to 10.3  -0.1 to 10.9 -0.5 to 0.3     -0.1 to 0.0
=========== ======== ============ ============ =============== ===============

The clk insertion delay at the slow corner, without derates, was 170.5 to
237.0 ps in the first revision and 158.8 to 215.7 ps in the second, and the
models give the same. The earliest sink is an SRAM clock pin, the latest a
flip-flop.

The views were found right, so ``flow/views.tcl`` was left as it is. The check
was run once on damaged copies of these views, kept outside the repository,
and failed:

=================================================== ==========================================
Damaged view                                        Result
=================================================== ==========================================
first, fast: the slow view under the fast name      setup up to 294.7 ps pessimistic, hold
                                                    83.1 ps optimistic, clock to output 121
                                                    to 210 ps off, clock pins 52 and 80 ps
                                                    off
first, typical: ``tone_valid`` without its arcs     ``tone_valid`` setup and hold without an
                                                    arc
second, slow: the derates put into the delays       clock to output 15 to 24 ps off, clk
                                                    insertion 8.0 and 10.8 ps off
second, typical: file missing                       the view is missing
=================================================== ==========================================

Constraints read back
---------------------

``flow/check_sdc_readback.tcl`` reads the hand-off netlist
``views/greenockite.v`` with the Liberty of one corner and the hand-off
parasitics ``views/greenockite_CORNER.spef``, which are copies of
``final.v`` and ``final_CORNER.spef``, in a fresh OpenROAD session. It then
reads the constraints of one mode through the flow's own reader, which lists
every pattern that matches nothing, as after the clock tree, so that port
budgets refer to a register's clock pin. Every message printed while they are
read is kept. Clocks are propagated, and the parasitics are read once more,
because a load set after them is timed wrongly until they are. The worst
setup and hold slack are taken over all path groups. There is one session for
each revision, mode and corner, three side by side.

The views carry the functional constraints, ``views/greenockite.sdc``, as
the typical session wrote them, with every object named and the port budgets'
reference pins chosen at that corner. Shift mode has no constraints in the
views and is read from ``constraints/shift.sdc``, which chooses its reference
pins in the session.

In shift mode ``scan_en`` is held at 1, and the timer passes no clock edge
through a clock gate whose test enable is held at 1, so every register behind
a gate would go untimed in the session while the sign-off times it. After the
constraints are read, the session therefore moves the case value of
``scan_en`` from the port to the scan enables of the scan flip-flops and
leaves the gates' test enables free. Before this, the closing run
``closing-6`` of release 2.0 failed the check on one item: in the first
revision the sign-off's worst shift hold at the slow corner (29.8 ps) was a
scan path behind the descrambler's lane gate, which the session did not
time, and the session's worst lay 3.5 ps above it. With the case value moved,
the session finds the sign-off's endpoint and reads 30.1 ps on the same
layout.

The sign-off's worst slack is taken from ``build/signoff/LEVEL/report.json``
of its last whole run, the figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``. That run must not be partial, and the
``final.def`` that it lists among its inputs must have the SHA-256 of the
one read here, so that the figures belong to this layout. ``runs/signoff.csv``
holds only the worst over modes and corners and is not used.

================= ===========================================================
Item              Limit
================= ===========================================================
sign-off run      a whole run, of this ``final.def``
read              no pattern that matches nothing, no message, every clock
                  propagated
periods           functional clocks at the sign-off's periods, within 0.01 ps
                  (``clk`` at 813.8 ps from release 3.0)
setup, hold       worst slack from 15 ps below to 3 ps above the sign-off's
================= ===========================================================

The hand-off parasitics come from the router's extraction, while the sign-off
extracts the layout again with OpenROAD's extractor and its own via
resistances. In run ``handoff-1`` that left the setup slack read back 0.1 to
9.0 ps below the sign-off's and the hold slack 0.1 to 0.6 ps above it. The
views' reference pins are those of the typical corner, and the sign-off
chooses its own at each corner, which moves port budgets by a few ps more. A
lost or loosened constraint shows as slack above the sign-off's, so 3 ps are
allowed there. A tightened one shows below it, and 15 ps covers the
extraction's difference there. In functional mode a clock period 2% short, or
a setup uncertainty 16 ps too large, shows at every corner. The check judges
only that the constraints read
back and time as signed off. Their content is the sign-off's to judge and is
not checked again here.

The views' constraints name no units. They are in ps and fF, the units of the
kit's Liberty, and read right only where the first library read has these
units.

Run ``handoff-1`` passed with 44 items on the same files. Slack read back
against the sign-off's, in ps:

=========== ====== ======== ================ ================
Revision    Mode   Corner   Setup            Hold
=========== ====== ======== ================ ================
first       func   slow     22.7 (28.6)      30.2 (29.8)
first       func   typical  168.8 (171.0)    19.5 (19.1)
first       func   fast     219.9 (220.0)    12.7 (12.3)
first       shift  slow     202.2 (211.3)    30.2 (29.8)
first       shift  typical  436.6 (442.4)    19.5 (19.1)
first       shift  fast     563.3 (567.0)    12.7 (12.3)
second      func   slow     32.0 (36.5)      30.9 (30.8)
second      func   typical  148.1 (149.2)    19.6 (18.9)
second      func   fast     207.5 (208.9)    12.4 (12.0)
second      shift  slow     266.1 (273.4)    30.9 (30.8)
second      shift  typical  481.3 (486.1)    19.6 (18.9)
second      shift  fast     595.3 (598.5)    12.4 (12.0)
=========== ====== ======== ================ ================

The sign-off's figures are those of run ``signoff-3``, which read the same
``final.def``. The check was run once on damaged copies, kept outside the
repository, and failed:

=================================================== ==========================================
Damaged input                                       Result
=================================================== ==========================================
first, views: one reference pin named ``CK`` for    reading stops there (``pin not found``),
``CLK``                                             no report at any corner
first, views: ``clk`` setup uncertainty 50 ps for   setup -0.3 ps against 28.6 ps, hold
27, hold uncertainty 0 for 8 on both clocks (slow   38.2 ps against 29.8 ps
corner only)
both, shift: ``scan_in[9]`` for ``scan_in[6]``      ``port 'scan_in[9]' not found`` and one
                                                    pattern matching nothing, every corner
second: a sign-off report of another ``final.def``  the sign-off run refused, no slack
                                                    compared
=================================================== ==========================================

Static drop
-----------

The static drop is judged by the sign-off's ``ir`` check at the bump sites
of ``[power] sources``, with the power of the simulated workload, and is not
a project check. Up to Release 1.0 the locked limits gave the macros an
added power of zero, on which the sign-off's power check stopped, and a
project check ``check-ir`` solved the drop with the layout tool's static
solver at a uniform toggle rate in its place. It was taken out once the
limits left the macro power unset and the sign-off judged the drop again.
Its last figures stand beside the sign-off's in the run record of the
closing run ``closing-3``.

Results
-------

The runs of this section up to ``closing-3`` read layouts built up to
release 1.0.1, with ``clk`` at 904.2 ps. Release 3.0's closing run follows
them.

Run ``checks-2`` read the final files whose ``final.def`` has the SHA-256
prefix ``bc799499ffeb`` (first revision) and ``ab4f4c07e16b`` (second), with
the scan-inserted netlist and ``scan_chains.txt`` of the same flow run.

========================= ========== ===========================================================
Check                     Result     Figures
========================= ========== ===========================================================
scan shift                PASS       8 chains in each revision, 7 x 1,757 flip-flops on ``clk``
                                     and 329 on ``hclk``, 12,628 in all, none left out; every bit
                                     after the fill correct (257 per chain)
control outputs after     FAIL       RTL: all 14 outputs known. Both netlists: ``scan_out[0]`` to
reset                                ``scan_out[7]`` unknown in every sample; the other 6 known
                                     (``scan_out`` was judged in this run)
clk insertion delay       PASS       see below
SLVT share                PASS       10.14% (6,009 of 59,256) and 8.60% (5,055 of 58,773)
utilization               PASS       50.992% (band 50.933 to 51%) and 55.997% (band 55.990 to
                                     56%), from 8,945.9 um2 of cells and 30,264.4 um2 of macros
clock-path slew           PASS       no limit in ``func.sdc`` or ``shift.sdc``
pins                      PASS       237 signal pins each; 53 east pins in equal order
========================= ========== ===========================================================

clk insertion delay of run ``checks-2``, in ps, over 12,325 sinks (12,301
flip-flops, 24 macros):

=========== ======== ===== ===== ===== =========================================
Revision    Corner   Max   Min   Mean  Latest sink
=========== ======== ===== ===== ===== =========================================
first       slow     284.4 192.9 251.0 ``u_search.noise_block[28]$_DFFE_PP_/CLK``
first       typical  214.8 148.7 190.0 ``u_search.noise_block[28]$_DFFE_PP_/CLK``
first       fast     178.4 124.9 158.0 ``u_search.noise_block[28]$_DFFE_PP_/CLK``
second      slow     262.5 182.2 253.0 ``u_search.profile_word[17]$_DFF_P_/CLK``
second      typical  199.7 137.8 191.2 ``u_search.profile_word[17]$_DFF_P_/CLK``
second      fast     167.2 114.8 158.6 ``u_cdc.return_data[4]$_DFFE_PP_/CLK``
=========== ======== ===== ===== ===== =========================================

In run ``checks-2`` the reset check also judged ``scan_out``, and failed
there. Every chain ends on a data
register that has no reset (chain 0 on ``u_tone_writer.g_write[0].word[5]``,
chain 7 on ``u_cdc.held_addr[4]``), so in functional mode each ``scan_out``
carries that register's undefined value until the logic loads it. In the
earlier run ``checks-1`` (``final.def`` prefixes ``595cb696868e`` and
``852a71762bf5``) chain 7 ended on the reset register
``unsupported_toggle_seen`` and only ``scan_out[0]`` to ``scan_out[6]``
failed; every other check passed there too. ``scan_out`` is not a control
output, so the check now leaves it out. Run ``checks-3`` on the same files
then passed the reset check with every control output known, 21 items.

Run ``checks-4`` read the layouts of the recorded sign-off ``signoff-3``
(``final.def`` prefixes ``6ad0dbe9e4a1`` and ``17487e07f9a8``) and passed
every check: 8 chains shifted in each revision, every control output known
after reset, clk insertion at most 284.4 ps (first) and 262.5 ps (second)
at the slow corner, SLVT 9.84% (6,009 of 61,075) and 8.32% (5,055 of
60,725), utilization 50.992% and 55.997%, and equal pins.

The closing run ``closing-1`` ran every project check as the last step of
``make signoff`` on the layouts it had just built from commit c5a2d26, and
all of them passed (``project checks: PASS``): 8 chains shifted in each
revision, every control output known after reset, clk insertion at most
283.8 ps (first) and 263.8 ps (second) at the slow corner, SLVT 7.70%
(5,324 of 69,106) and 7.65% (5,286 of 69,141), utilization 50.992% and
55.997%, equal pins and LEF abstracts, the timing models (54 items) and the
constraints read back (44 items), and the static drop at 1.48% and 1.43%
(first) and 1.47% and 1.42% (second).

The closing run ``closing-2`` (commit 8608e6c, whose changes against c5a2d26
are the testbench, documents and records) ran them again on the layouts it
built and gave ``project checks: PASS`` with the same figures to the printed
digit and the same item counts (scan shift 20, reset 21, insertion 12, SLVT
2, utilization 5, clock slew 2, pins 13, timing model 54, constraints read
back 44, drop 6).

The closing run ``closing-3`` (commit bc7fb49, Release 1.0.1) built layouts
equal to those of ``closing-2`` byte for byte and ran the project checks
without the drop check, which the sign-off's ``ir`` check had taken over:
``project checks: PASS`` with the figures and item counts of ``closing-2``.

The closing run ``closing-11`` of release 3.0 (commit e43443d, RTL frozen at
47cab60) ran every project check as the last step of ``make signoff`` on the
layouts it had built with ``clk`` at 813.8 ps, and gave
PASS. The closing run ``closing-12`` (commit 6bdfb4a, corrected RTL of
01a692a) built the same layouts byte for byte and gave PASS with the same
item counts and figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - ``closing-11``, both revisions
   * - scan shift
     - PASS, 20 items: 8 chains and 12,873 scan flip-flops on each level
   * - control outputs after reset
     - PASS, 21 items
   * - clk insertion delay
     - 279.2 ps and 285.4 ps
   * - macro clock gates
     - PASS, 52 items
   * - SLVT share
     - 11.48% (7,261 of 63,245 cells) and 13.11% (8,256 of 62,962)
   * - utilization
     - 50.97% and 56.00%
   * - clock-path slew
     - PASS, 2 items (the SDCs set no maximum transition on clock paths, so there is no limit to measure against)
   * - pins and LEF abstracts
     - PASS, 13 items
   * - timing model
     - PASS, 54 items
   * - constraints read back
     - PASS, 44 items

Faults seen
-----------

Each check was run once on a damaged copy of the ``checks-1`` files, kept
outside the repository, and failed:

========================= ===================================================================
Check                     Damaged input and result
========================= ===================================================================
scan shift                one flip-flop of chain 3 with its scan enable tied low: 257
                          unknown bits at ``scan_out[3]``
control outputs after     the ``irq`` output buffer's input left open: ``irq`` unknown in
reset                     all 200 samples
clk insertion delay       the clock tree's wire resistance at the slow corner times 20:
                          992.8 ps
SLVT share                every AO and OA cell taken in SLVT: 38.14%
utilization               1,000 full adders added to the scan-inserted netlist: 51.229% and
                          56.291%
clock-path slew           a limit of 45 ps on both clocks in the functional constraints:
                          53.4 ps on ``clk`` at the slow corner
pins                      one north pin moved by 0.144 um and two east pins swapped in the
                          second revision: ``ahb_haddr[0] moved; east pins change order``
========================= ===================================================================

A missing final netlist, layout or scan-inserted netlist failed every check
that reads it.

The check of the macro clock gates and the spare-cell exclusions were seen
to fail on these inputs:

========================= ===================================================================
Check                     Damaged input
========================= ===================================================================
macro clock gates         the routed netlists of release 1.0.1, whose macros hang on clock
                          buffers; hand-made copies of a netlist with one macro ungated, two
                          on one gate, a buffer between gate and macro, ``ENA`` on
                          ``we_in``, ``ENA`` inverted, a weak ICGx2 gate, ``SE`` on
                          ``test_mode``, ``CLK`` from ``hclk``, and ``CLK`` through one
                          inverter
scan shift                a copy with one extra flip-flop, named outside the ``spare_``
                          prefix, in no chain
clk insertion delay       a copy with one extra flip-flop, named outside the prefix, that
                          no clock reaches
floorplan check           a copy with one extra flip-flop, named outside the prefix, in no
                          chain
========================= ===================================================================

The rule for used spares was tried on copies of the closing-7 final files of
release 2.0, edited as text and kept outside the repository. On the unedited
files each of the three checks passed as before, with 111 unused spare
flip-flops a revision and none used. In every copy the spare flip-flop
``spare_c00_sdfhx1_0`` takes its data from the net on ``D`` of
``engine_active$_DFF_P_``. The stitched copies place it in chain 4 ahead of
that flip-flop, with its scan input on the previous flip-flop's ``QN`` net,
its ``QN`` on the scan input of ``engine_active$_DFF_P_`` and its scan enable
on that flip-flop's scan enable net. The loose copies leave its scan input and
enable tied and drive a spare NAND2 gate from ``QN``.

========================= ================================================ ==========================================
Check                     Copy                                             Result
========================= ================================================ ==========================================
scan shift                both final netlists stitched, chain 4 listed     PASS, chain 4 of 1758 flip-flops, 1 used
                          at 1758 in ``scan_chains.txt``                   spare, 110 left out
scan shift                first revision's final netlist loose, chain      FAIL, ``spare_c00_sdfhx1_0`` in no chain
                          file unchanged
scan shift                both final netlists stitched, chain file         FAIL, chain 4 traced at 1758 against the
                          unchanged                                        1757 listed, in both revisions
clk insertion delay       first revision's ``final.def`` stitched          PASS, 1 used spare flip-flop clocked
clk insertion delay       stitched, with the spare's clock pin moved to    FAIL, ``spare_c00_sdfhx1_0`` on neither
                          the cluster's tie net                            clock, at each corner
clk insertion delay       unedited, except that the clock pin of the       PASS, the unused spare on neither clock
                          unused ``spare_c00_sdfhx1_1`` is moved to the    left out
                          cluster's tie net
floorplan check           first revision's ``final.def`` stitched          PASS, chain 4 of 1758
floorplan check           first revision's ``final.def`` loose             FAIL, ``spare_c00_sdfhx1_0`` in no chain
========================= ================================================ ==========================================

The parasitics of the edited layouts were those of the unedited ones, so
the clk insertion figures of those copies say nothing of the spare's wiring.
