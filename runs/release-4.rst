Release 1.1, release runs from closing-5
========================================

``signoff run signoff/LEVEL.toml --release -j 8`` ran on the two ECO levels
in turn, in the clone and on the layouts of the closing run ``closing-5``
(commit 8975666, ``runs/closing-5.rst``), each with its own output folder
(``build/signoff/release_LEVEL``): from 20:22:56 to 20:46:15 and from
20:46:15 to 21:09:51. The first started once the closing run's last
sign-off level had ended, while its equivalence proofs and project checks
still ran. ``signoff/pending`` then held its one row of the project's own
(``eco-checks:utilization:greenockite_b``), which the sign-off leaves to
the project.

::

    PASS  frozen       5 of 5 items passed, 158 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS greenockite_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 136 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS greenockite_b_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed, with the figures of ``closing-5``, which equal those of
``closing-4`` and of its release runs (``runs/release-3.rst``).

Open at release, outside the sign-off:

======================= ================================================ ===========================================
Item                    Figure                                           Cause
======================= ================================================ ===========================================
utilization, second     56.004% against 56% (project check, listed in    the frozen outline leaves 2.33 um2 below
revision's ECO level    ``signoff/pending``)                             the target; the 7 new scan flip-flops take
                                                                         2.55 um2 (``runs/eco-1.rst``)
global routing          1 gcell edge a track over the router's reserve   inherited from Release 1.0.1
                        (first revision), detailed routing clean; not a
                        sign-off check
======================= ================================================ ===========================================
