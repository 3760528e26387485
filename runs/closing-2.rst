Closing run closing-2
=====================

Corrected cause: ``power`` and ``ir`` stopped on the locked limits' ``macro_mw`` of 0.0, which the sign-off takes only above zero, so these were not tool rows; the limits of Release 1.0.1 leave it unset (``runs/closing-3.rst``).

The closing run ``closing-2`` was one ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 8608e6c, with ``build/`` linked to an empty
folder. Against ``closing-1`` (commit c5a2d26) the commit changes the
testbench (register reads timed against the slot-start copy), the interface
and verification documents and records only; RTL (77a5668), constraints and
flow are the same. It rebuilt both revisions from synthesis to GDS and
views, signed off both levels with ``--record``, proved the second
revision's final netlist equal to the first's and ran the project checks.
It started at 10:31:19 and ended at 11:33:12 with ``make signoff: done``
(exit 0). The figures it recorded are those already in
``runs/signoff.csv``: the file came out of the run unchanged.

::

    SIGNOFF OPEN greenockite (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greenockite_b (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    project checks: PASS

``power`` and ``ir`` stop as before on the specification's macro powers of
zero, which the pending list carries as tool rows::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

Before the closing run the two tool rows were tried again with sign-off
version 1.6d (``signoff run signoff/greenockite.toml --only power,ir`` with
its own output folder, on the layouts of the same flow): both stopped with
the same error after 411 s.

Changes against closing-1
-------------------------

======================================== ================== ==================
Figure                                   ``closing-1``      ``closing-2``
======================================== ================== ==================
mutants, all (bar 85%)                   90% (27 of 30)     93.3% (28 of 30)
mutants, control (bar 70%)               95% (19 of 20)     95% (19 of 20)
coverage, lines / branches               98.7% / 97.8%      98.73% / 97.84%
bench runs                               12, all pass       12, all pass
======================================== ================== ==================

The one mutant that moved is the table port's ``scan_state == SCAN_READ``
stuck at 0, now caught by the ``ahb`` run on both levels (run
``status-timing`` gives the test's own record). Every layout figure below
equals closing-1's to the printed digit.

Worst paths
-----------

Slack in ps from the sign-off's timing reports (``timing/MODE/CORNER``),
three paths each over the slow, typical and fast corners; the worst setup
lies at the slow corner and the worst hold at the fast corner.

=========== ===== ====== ===== =================================================================
Level       Mode  Check  Slack Path (start, end)
=========== ===== ====== ===== =================================================================
first       func  setup  27.1  ``report_ready`` to ``u_report.report_data[28]``
                         28.4  ``report_ready`` to ``u_report.report_data[24]``
                         29.1  ``report_ready`` to ``u_report.report_data[14]``
first       func  hold   11.5  ``ahb_hwdata[12]`` to ``u_ahb.twiddle_stage1[12]``
                         11.6  ``ahb_hwdata[12]`` to ``u_ahb.twiddle_stage0[12]``
                         12.1  ``ahb_hwdata[12]`` to ``u_ahb.table_stage[12]``
first       shift setup  289.5 ``u_cdc.held_target[0]`` to ``u_cdc.return_data[2]``
                         291.9 ``u_cdc.held_target[0]`` to ``u_cdc.return_data[9]``
                         296.7 ``u_cdc.held_target[0]`` to ``u_cdc.return_data[31]``
first       shift hold   11.5  as in functional mode (same three paths)
second      func  setup  40.7  ``report_ready`` to ``u_report.report_data[15]``
                         43.9  ``u_ifft.u_butterfly.sample_out[35]`` to
                               ``u_ifft.g_multiplier[1].u_multiplier.low_re[22]``
                         44.2  ``report_ready`` to ``u_report.report_data[31]``
second      func  hold   12.0  ``u_search.tag_tap[2][0]`` to ``u_search.tag_tap[2][1]``
                         12.8  ``u_ifft.twiddle_word[77]`` to ``u_ifft.twiddle_word[91]``
                         12.9  ``u_search.current_set[0]`` to ``u_search.current_set[1]``
second      shift setup  174.4 ``u_cdc.held_part[0]`` to ``u_ifft.cfg_rdata[6]``
                         176.0 ``u_cdc.held_part[0]`` to ``u_ifft.cfg_rdata[1]``
                         177.4 ``u_cdc.held_part[0]`` to ``u_ifft.cfg_rdata[4]``
second      shift hold   12.0  as in functional mode (same three paths)
=========== ===== ====== ===== =================================================================

Other figures of the run
------------------------

================================= ====================== ======================
Figure                            First revision         Second revision
================================= ====================== ======================
cell area                         10,535 um2             10,539 um2
wire length                       775.6 mm               787.6 mm
die area (goal)                   78,114 um2             71,179 um2
global routing edges over reserve 1                      0
clk insertion, SS (max / mean)    283.8 / 263.3 ps       263.8 / 253.0 ps
SLVT share                        7.70%                  7.65%
utilization (scan netlist)        50.992%                55.997%
static drop, stand-in check       1.48% VDD, 1.43% VSS   1.47% VDD, 1.42% VSS
================================= ====================== ======================

The remaining global-routing edge lies at (121.98, 87.21) to (122.55,
87.78) um, capacity 26 against a usage of 27 of the vertical layers after
the router's reserve, with free tracks. It is the gcell at the north-west
corner of tone bank 5's macro, where the pin channel between banks 4 and 5
opens into the logic band; the nets of bank 5's pins, all on its west edge,
leave the channel there. Detailed routing is clean on both levels
(``routing`` and ``drc`` pass).

What was not run or stays open
------------------------------

- No release run (``--release``) was repeated: the layouts' figures equal
  those of ``release-1``'s layouts, and the release bars would fail on the
  same two tool rows.
- The workload power and the drop are not judged by the sign-off (tool
  rows); the drop comes from the stand-in check, at a uniform toggle rate.
- Global routing of the first revision ends with one gcell edge a track
  over the reserve, as above.
- Neither level is signed off: the verdict is SIGNOFF OPEN.
