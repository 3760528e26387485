Workload power with gated macro clocks
======================================

Release 1.1's sign-off gave 100.0 mW at the workload, 78.9 mW of it in the
24 macros at 3.1 to 3.4 mW each. Each macro's Liberty charges its clock pin
1.345 pJ on every edge whatever ``ce_in`` is, and every macro clock pin ran
at 1,105.92 MHz, so that 2 x 1.345 pJ x 1.10592 GHz = 2.98 mW of each came
from the clock pin alone. Release 2.0 gates each macro's clock with the
signal that drives ``ce_in``. This record derives the expected power before
the layout and compares it with the closing run's measurement.

Access duty
-----------

``make access-duty RELEASE_POWER=FOLDER`` runs the testbench's workload
(``+test=workload``) on the release 2.0 RTL with the counters of
``tests/access_duty`` bound into the three SRAM wrappers and the top, then
``scripts/macro_power.py``. The window is the whole run, as in the
sign-off's power: 110,109 clk cycles (58 in reset). A cycle counts as enabled
when the wrapper's ``enable`` is 1 at the clock edge. The counters also
counted the gated clock's edges: the enabled cycles plus 1 to 3 in the first
cycles, while ``enable`` is still unknown before reset.

=========================================== ========= ======= ======= ======
Macros                                      enabled   reads   writes  duty
=========================================== ========= ======= ======= ======
``u_ifft.u_work0``, ``u_ifft.u_work1``      64,512    32,256  32,256  58.6%
``u_ifft.u_twiddle``                        54,016    53,760  256     49.1%
``u_descrambler.g_lane[l].u_sine`` (2)      22,558    22,302  256     20.5%
tone banks 0, 2, 8, 10                      2,818 to  1,792   1,026   2.6%
                                            2,820             to
                                                              1,028
tone banks 4, 6, 12, 14                     1,922 to  896     1,026   1.7%
                                            1,924             to
                                                              1,028
tone banks 1, 3, 5, 7, 9, 11, 13, 15        1,026 to  0       1,026   0.9%
                                            1,028             to
                                                              1,028
``u_search.u_profile0``                     1,939     979     960     1.8%
``u_search.u_profile1``                     776       392     384     0.7%
``u_sequencer.u_table``                     141       73      68      0.1%
=========================================== ========= ======= ======= ======

The tone buffer's premise was measured by the same run: at most one of the
16 tone macros is read in any cycle (no cycle with two). Writes go to all
eight macros of the filling half together, once a staging word is complete
or the symbol closes: 16,432 macro writes for 16,329 stream beats, so each
tone macro is written about once in 16 beats over the run and once in 8
beats while its half fills, and a symbol's closing write can follow the
previous write with no beat between them. The premise of one write in 16
beats therefore holds on average and not beat by beat; at 0.9% of cycles
the tone macros' write duty is small either way.

Derivation
----------

Each macro's power with a gated clock is its clock-pin energy on the enabled
cycles, the ``ce_in``, ``we_in`` and read-data switching, and its leakage
(128.9 uW). The timer takes no internal power from the macro's bus pins
(``addr_in``, ``wd_in``), as in release 1.1's figures, so they are left out
here too (1.6 mW if counted). Each ICGx8DC gate adds 0.56 fJ per disabled
cycle and 3.77 fJ plus the gated net's 12.25 fJ per enabled cycle (typical
corner, 25 fF). The rest of the block is taken from release 1.1's closing run
(``closing-5``), less 0.25 mW because the tree now drives a gate's clock pin
(5.9 fF) in place of each macro's (25 fF).

================= ===== ======== ========= ========= ======= ============ ===========
Macro type        Count Mean     Derived   Derived   Gates   Release 1.1  Release 1.1
                        duty     each      total     mW      each (mW)    total (mW)
                                 (mW)      (mW)
================= ===== ======== ========= ========= ======= ============ ===========
fakeram_256x128   21    9.21%    0.413     8.66      0.048   3.291        69.10
fakeram7_256x32   2     20.49%   0.747     1.49      0.009   3.193        6.39
fakeram_32x46     1     0.13%    0.133     0.13      0.001   3.367        3.37
================= ===== ======== ========= ========= ======= ============ ===========

The derived workload power is 31.3 mW: 21.2 mW outside the macros, 10.3 mW
in the macros (3.1 mW of it leakage), 0.06 mW in the 24 gates, less 0.25 mW.
The review's first estimate was about 35 mW, 14 mW of it in the macros,
against 10.3 mW derived here. Release 1.1's macro model inverted its output on
every idle cycle, which switched 4.35 mW on the read-data nets; with a gated
clock an idle macro holds its output (0.2 mW). An estimate that kept that
switching would give about 14.4 mW in the macros. The review's working is not
recorded, so this explanation is not confirmed.

Measured
--------

The closing run ``closing-7`` measured the workload power on both final
layouts (sign-off ``power``, typical corner, extracted parasitics). Its
``power_mw`` holds the specification's basis of 55.5 mW on the macros; the
figures below are without it, as ``power/instances.tsv`` sums them (29.14
and 29.31 mW, which equal ``power_mw`` less 55.5 mW).

================= ============== ============== ===============
Macro type        Derived (mW)   First (mW)     Second (mW)
================= ============== ============== ===============
fakeram_256x128   8.66           8.68           8.67
fakeram7_256x32   1.49           1.49           1.50
fakeram_32x46     0.13           0.13           0.13
macro clock gates 0.06           0.15           0.16
rest of the block 20.93          18.68          18.85
total             31.28          29.14          29.31
================= ============== ============== ===============

The macros come within 0.02 mW of the derivation. The gates draw more than
derived, because the derivation took a 20 ps clock slew and no wire on the
gated net. The rest of the block draws 2.3 mW less than release 1.1's,
because the logic behind the macros' read data no longer sees the output
change on idle cycles (combinational power 5.05 mW against 7.36 mW in the
first revision); it includes the 111 clocked spare flip-flops and the spare
gates, 0.15 mW. Both revisions meet the goal of at most 50 mW without the
basis (``workload_power_mw`` 29.14 and 29.31).

The tables by kind, by unit and by macro type against release 1.0.1's are
generated by ``make power-tables`` into the integration notes, section
Power.
