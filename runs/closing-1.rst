Closing run
===========

Corrected cause: ``power`` and ``ir`` stopped on the locked limits' ``macro_mw`` of 0.0, which the sign-off takes only above zero, so these were not tool rows; the limits of Release 1.0.1 leave it unset (``runs/closing-3.rst``).

The closing run was one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of commit c5a2d26, with ``build/`` linked to an empty folder. It
rebuilt both revisions from synthesis to GDS and views, signed off both
levels with ``--record``, proved the second revision's final netlist equal to
the first's and ran the project checks. It started at 07:48:48 and ended at
08:33:10 with ``make signoff: done`` (exit 0). The figures it recorded stand
in ``runs/signoff.csv``.

::

    SIGNOFF OPEN greenockite (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greenockite_b (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    project checks: PASS

Both levels pass every check but two. ``power`` and ``ir`` stop with the
same error on the specification's macro powers of zero, which the pending
list carries as tool rows::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The stand-in drop check passed on both levels::

    PASS  greenockite VDD: 1.48% (10.4 mV), at most 3.0%
    PASS  greenockite VSS: 1.43% (10.0 mV), at most 3.0%
    PASS  greenockite_b VDD: 1.47% (10.3 mV), at most 3.0%
    PASS  greenockite_b VSS: 1.42% (9.9 mV), at most 3.0%

The second revision's ``frozen`` check now passes (2 of 2 items), since
the setup repair at placement only sizes and buffers.

Before it, the same layouts (route-11 of ``runs/route-1.rst``) were signed
off once per level in a scratch checkout, one level after the other. They
gave the same figures and verdicts, with the ``record`` check failing there
because ``runs/signoff.csv`` still held the figures of ``signoff-3``.

Worst paths
-----------

Slack in ps from the sign-off's timing reports (``timing/MODE/CORNER``),
three paths each, at the slow corner for setup and the fast corner for
hold, where the worst of each lies.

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
first       shift hold   11.5  as in functional mode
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
second      shift hold   12.0  as in functional mode
=========== ===== ====== ===== =================================================================

The first revision's setup is set by the report input ``report_ready``
against its 0.45 ns port budget, and its hold by the AHB write data into the
staging registers at the fast corner.

Before and after
----------------

================================= ===================== =====================
Figure                            ``signoff-3``         ``closing-1``
================================= ===================== =====================
setup, SS, func                   +28.6 / +36.5 ps      +27.1 / +40.7 ps
hold, all corners                 +12.3 / +12.0 ps      +11.5 / +12.0 ps
setup, SS, shift                  +211 / +273 ps        +289.5 / +174.4 ps
cell area                         9,889 / 9,818 um2     10,535 / 10,539 um2
wire length                       682 / 684 mm          776 / 788 mm
global routing edges over reserve 3 / 4                 1 / 0
static drop (stand-in check)      3.91% / 4.00% VDD,    1.48% / 1.47% VDD,
                                  4.81% / 4.89% VSS     1.43% / 1.42% VSS
frozen logic (second revision)    2,363 changes         pass
clk insertion, SS                 284 / 263 ps          283.8 / 263.8 ps
SLVT share                        9.8% / 8.3%           7.70% / 7.65%
mutants                           86.7%, 85%            90%, 95%
================================= ===================== =====================

Figures are first / second revision. The setup cost of the changes at the
slow corner is 1.5 ps in the first revision and a gain of 4.2 ps in the
second, within the 10 ps that needs a reason of its own. The cell area grew
6.5% and the wire length 14%: the setup repair no longer remaps gates, and
the cells that stood in the pin channels now sit in the band.

What was not run or stays open
------------------------------

- The workload power and the drop are not judged by the sign-off (tool
  rows); the drop comes from the stand-in check, at a uniform toggle rate.
- Global routing of the first revision still ends with one gcell edge a
  track over the reserve (``runs/route-1.rst``); detailed routing is clean
  (``routing`` and ``drc`` pass).
- Neither level is signed off: the verdict is SIGNOFF OPEN.
