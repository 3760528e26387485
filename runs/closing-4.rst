Closing run closing-4
=====================

The closing run ``closing-4`` of Release 1.1 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit b20ff4c, with ``build/``
linked to an empty folder. It rebuilt both revisions of Release 1.0.1 from
synthesis to GDS and views, then the ECO levels from those routed databases
(patched synthesis, the changed cones, the ECO stage, finishing and views),
signed off all four levels with ``--record``, proved each revision pair
equal and ran the project checks on the layouts of both releases. It
started at 15:58:30 and ended at 17:37:42 with ``make signoff: FAIL:
eco-checks`` (exit 2), because two project checks failed on the ECO
layouts.

A first start of the same run at 15:17 stopped when the disk filled up: the
first level's ``drc`` and ``mutants`` checks failed with ``No space left on
device``. The old build folders were removed and the run was started again
from an empty folder; nothing of the first start was kept.

The Release 1.0.1 layouts that it rebuilt equal those of ``closing-3`` byte
for byte (``final.def`` SHA-256 prefixes 5f8243439b0d and 78e06647e282), and
the ECO layouts equal those that run ``try4`` judged (52d3cbc137c5 and
0174d94e4c29).

::

    SIGNOFF PASS greenockite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    EQUIVALENT (mode strict)
    project checks: PASS
    utilization: FAIL, 1 of 5 items failed
    sdc readback: FAIL, 26 of 38 items failed
    ECO project checks: FAIL: check-utilization check-sdc-readback
    make signoff: FAIL: eco-checks

The first ``EQUIVALENT`` proves the second revision's final netlist equal to
the first's, the second does the same for the two ECO levels. The run added
the ECO levels' figures to ``runs/signoff.csv``.

ECO levels
----------

``frozen`` passed on both ECO levels (5 of 5 items, with the two removed
cells excepted), and the goals held:

=========================== ============== ============== ============
Figure                      First          Second         Bound
=========================== ============== ============== ============
cells_added                 43             43             57
cells_removed               2              2
cells_resized               0              0
cells_moved                 0              0
nets_rerouted               117            110            170
=========================== ============== ============== ============

Targets against Release 1.0.1 (``closing-3``):

=================================== ====================== ======================
Figure                              First, 1.0.1 / 1.1     Second, 1.0.1 / 1.1
=================================== ====================== ======================
setup, SS, func (may lose 10 ps)    +27.1 / +29.0 ps       +40.7 / +40.4 ps
hold, worst of both modes           +11.5 / +11.4 ps       +12.0 / +12.0 ps
setup, SS, shift                    +289.5 / +288.0 ps     +174.4 / +173.9 ps
static drop, VDD                    1.45% / 1.45%          1.45% / 1.45%
static drop, VSS                    1.46% / 1.46%          1.42% / 1.42%
workload power                      100.04 / 100.05 mW     100.35 / 100.36 mW
clock slew at registers, TT         33.4 / 33.4 ps         34.6 / 35.5 ps
cell area                           10,535 / 10,540 um2    10,539 / 10,544 um2
DRC markers outside the stock rules 0 / 0                  0 / 0
mutants, all / control              93.3%, 95% in both     93.3%, 95% in both
coverage, lines                     98.73% / 98.74%        98.73% / 98.74%
coverage, branches                  97.84% / 97.98%        97.84% / 97.98%
=================================== ====================== ======================

The project checks on the ECO layouts (``make eco-checks``): scan shift
(20 items, chains 4 and 5 at 1,758 and chain 7 at 334 flip-flops), reset
(21), clk insertion at most 283.8 ps (first) and 263.8 ps (second) at the
slow corner over 12,327 sinks, SLVT 7.70% and 7.64%, clock slew, pins and
LEF abstracts (13) and the timing models (54) passed. Two failed:

- Utilization, second revision: ``FAIL greenockite_b utilization: 56.004%
  = (8951.3 um2 of cells + 30264.4 um2 of macros) / 298.782 x 234.360 um;
  target 56%, 55.990% to 56.000% within the outline's rounding``. The first
  revision passed at 50.999%. This is the miss that ``runs/eco-1.rst``
  derives: the frozen outline leaves 2.33 um2 below 56%, and the seven new
  scan flip-flops take 2.55 um2.
- Constraints read back: every read-back figure was within its band, but
  the check did not find the ECO level's sign-off figures (``FAIL
  greenockite sign-off run: ... verdict PASS, layout 5f8243439b0d,
  build/eco_checks/greenockite/final.def now 52d3cbc137c5``). The check
  matched the layout by its last two path names, and through the ECO check
  folder's links that name (``greenockite/final.def``) also fits the frozen
  start layout, which the ECO level's report lists first. This was a fault
  of the check, not of the layouts. Commit 7f2030b matches the layout
  through the links to the folder it was read from, and the check run again
  on the same layouts and reports (``make eco-checks
  CHECKS=check-sdc-readback`` in the closing run's clone) passed 44 items,
  with the ECO levels' layouts 52d3cbc137c5 and 0174d94e4c29 found in their
  reports. On Release 1.0.1's layouts the fixed check also passed 44 items.

The worst point of each rail in the ECO levels is where it was in Release
1.0.1: VDD 10.17 mV at ``macro_clock_49693`` (262.44, 1.89) and VSS 10.24 mV
at ``hold17652`` (263.93, 219.78) in the first revision, VDD 10.18 mV and
VSS 9.93 mV at ``macro_clock_49744`` in the second.

Worst paths
-----------

Slack in ps, three paths over the slow, typical and fast corners. The
Release 1.0.1 levels gave the paths of ``closing-3`` to the printed digit.

=========== ===== ====== ===== =================================================================
Level       Mode  Check  Slack Path (start, end)
=========== ===== ====== ===== =================================================================
first ECO   func  setup  29.0  ``report_ready`` to ``u_report.report_data[28]``
                         30.3  ``report_ready`` to ``u_report.report_data[24]``
                         30.9  ``report_ready`` to ``u_report.report_data[14]``
first ECO   func  hold   11.4  ``ahb_hwdata[12]`` to ``u_ahb.twiddle_stage0[12]``
                         11.4  ``ahb_hwdata[12]`` to ``u_ahb.twiddle_stage1[12]``
                         11.9  ``ahb_hwdata[12]`` to ``u_ahb.table_stage[12]``
first ECO   shift setup  288.0 ``u_cdc.held_target[0]`` to ``u_cdc.return_data[2]``
                         291.7 ``u_cdc.held_target[0]`` to ``u_cdc.return_data[9]``
                         295.2 ``u_cdc.held_target[0]`` to ``u_cdc.return_data[31]``
first ECO   shift hold   11.4  as in functional mode (same three paths)
second ECO  func  setup  40.4  ``report_ready`` to ``u_report.report_data[15]``
                         43.0  ``u_ifft.twiddle_word[61]`` to
                               ``u_ifft.g_multiplier[2].u_multiplier.high_im[17]``
                         43.3  ``u_ifft.u_butterfly.sample_out[35]`` to
                               ``u_ifft.g_multiplier[1].u_multiplier.low_re[22]``
second ECO  func  hold   12.0  ``u_search.tag_tap[2][0]`` to ``u_search.tag_tap[2][1]``
                         12.8  ``u_ifft.twiddle_word[77]`` to ``u_ifft.twiddle_word[91]``
                         12.9  ``u_search.current_set[0]`` to ``u_search.current_set[1]``
second ECO  shift setup  173.9 ``u_cdc.held_part[0]`` to ``u_ifft.cfg_rdata[24]``
                         174.3 ``u_cdc.held_part[0]`` to ``u_ifft.cfg_rdata[6]``
                         176.0 ``u_cdc.held_part[0]`` to ``u_ifft.cfg_rdata[1]``
second ECO  shift hold   12.0  as in functional mode (same three paths)
=========== ===== ====== ===== =================================================================

None of these paths ends at a register that the ECO changed or added, and
the ECO's gates drive only those registers, so no path above passes through
a cell of the ECO.

What was not run or stays open
------------------------------

- The utilization target of the second revision, as above.
- The constraint read-back on the ECO layouts passed only after the fix of
  commit 7f2030b; the closing run itself failed it. ``make eco-checks`` was
  then run whole in the closing run's clone with the fixed check (18:12 to
  18:25), on the same layouts and sign-off reports: every check passed but
  utilization (``ECO project checks: FAIL: check-utilization``, the second
  revision's 56.004%). No new closing run was made from that commit.
- The release runs of the ECO levels are recorded in ``runs/release-3.rst``.
- The first revision's remaining global-routing edge of Release 1.0.1 is
  kept by the ECO, whose incremental routing added no congestion marker.
