Closing run closing-3
=====================

The closing run ``closing-3`` of Release 1.0.1 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit bc7fb49, with ``build/``
linked to an empty folder. Against ``closing-2`` (commit 8608e6c) the commit
takes the locked limits that leave ``[power] macro_mw`` unset, empties
``signoff/pending`` and takes the stand-in drop check out of the project
checks. RTL (77a5668), testbench, constraints and flow are the same. The run
rebuilt both revisions from synthesis to GDS and views, signed off both
levels with ``--record``, proved the second revision's final netlist equal
to the first's and ran the project checks. It started at 13:43:05 and ended
at 14:39:19 with ``make signoff: done`` (exit 0). Its final layouts equal
those of ``closing-2`` byte for byte (``final.def`` SHA-256 prefixes
5f8243439b0d and 78e06647e282).

::

    SIGNOFF PASS greenockite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    project checks: PASS

``record`` is not applicable in a run that writes the figures. The run added
``power_mw`` of both levels to ``runs/signoff.csv`` (100.036 and 100.35 mW);
every other recorded figure came out unchanged.

Power and static drop
---------------------

With the macro power left unset, the sign-off counts each macro with its own
Liberty power at the workload and judges the drop (``power`` 4 of 4 items,
``ir`` 2 of 2 items on each level). Both carry the notes that the activity
comes from a run without cell delays and that the macros' power is what
Liberty states, so the figures are estimates.

================================= ====================== ======================
Figure, mW                        First revision         Second revision
================================= ====================== ======================
workload power (``power_mw``)     100.04                 100.35
macros                            78.86                  78.99
clock                             4.65                   4.69
sequential                        9.17                   9.20
combinational                     7.36                   7.47
leakage (part of the above)       3.20                   3.20
================================= ====================== ======================

The worst point of each rail, from the sign-off's ``ir/NET.voltage.csv``
(x and y in um), against the limit of 3% of 0.7 V:

=========== ==== ================ ========================= ================
Revision    Rail Drop             Worst cell                Location
=========== ==== ================ ========================= ================
first       VDD  10.17 mV, 1.45%  ``macro_clock_49693``     (262.44, 1.89)
first       VSS  10.24 mV, 1.46%  ``hold17652``             (263.93, 219.78)
second      VDD  10.18 mV, 1.45%  ``macro_clock_49744``     (262.44, 1.89)
second      VSS  9.93 mV, 1.42%   ``macro_clock_49744``     (262.44, 1.62)
=========== ==== ================ ========================= ================

No rail is above 3%, so the grid was left as it is.

The stand-in check ``check-ir`` gave, in its last run (``closing-2``, on
layouts equal to these), 1.48% (VDD) and 1.43% (VSS) in the first revision
and 1.47% and 1.42% in the second, with 97.3 mW solved. It reads up to
0.03 points higher on VDD and up to 0.03 lower on VSS than the sign-off. The
difference comes from the power it solved with: a uniform toggle rate of 0.03
on every input and register output, required only to reach the logic power
of an earlier workload (20.7 mW), where the sign-off takes each cell's own
power from the simulated workload. The stand-in also fed each pad as a 16 um square on M9,
where the sign-off feeds the five points of each pad. The check was taken out
of the project checks in commit 7d6bbe9; the drop picture of the integration
notes is now drawn from the sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of this run.

Worst paths
-----------

Slack in ps from the sign-off's timing reports (``timing/MODE/CORNER``),
three paths each over the slow, typical and fast corners; the worst setup
lies at the slow corner and the worst hold at the fast corner. They equal
those of ``closing-2``.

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
DRC markers outside the stock     0 (164 of 816 windows) 0 (149 of 744 windows)
rules
mutants, all / control            93.3% / 95%            93.3% / 95%
clk insertion, SS (max / mean)    283.8 / 263.3 ps       263.8 / 253.0 ps
SLVT share                        7.70%                  7.65%
utilization (scan netlist)        50.992%                55.997%
================================= ====================== ======================

The project checks passed with the item counts of ``closing-2`` less the
drop check: scan shift 20, reset 21, insertion 12, SLVT 2, utilization 5,
clock slew 2, pins 13, timing model 54, constraints read back 44.

What was not run or stays open
------------------------------

- The release runs and the further DRC draws on these layouts are recorded
  in ``runs/release-2.rst``.
- Global routing of the first revision still ends with one gcell edge a
  track over the router's reserve, at the north-west corner of tone bank
  5's macro (``runs/closing-2.rst``); detailed routing is clean.
