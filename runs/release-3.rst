Release 1.1
===========

Release 1.1 is built from commit b20ff4c, the commit of the closing run
``closing-4`` (``runs/closing-4.rst``), whose clone and layouts it used.
``signoff run signoff/LEVEL.toml --release -j 8`` ran on the two ECO levels
in turn, each with its own output folder (``build/signoff/release_LEVEL``),
from 17:13:06 to 17:36:02 and from 17:36:02 to 17:57:36. The Release
1.0.1 levels, rebuilt unchanged, were released under ``runs/release-2.rst``.

::

    PASS  frozen       5 of 5 items passed, 154 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS greenockite_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 131 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS greenockite_b_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed with the figures of ``closing-4``.

Open at release:

======================= ================================================ ===========================================
Item                    Figure                                           Cause
======================= ================================================ ===========================================
utilization, second     56.004% against 56% (project check)              the frozen outline leaves 2.33 um2 below
revision                                                                 the target; the 7 new scan flip-flops take
                                                                         2.55 um2 (``runs/eco-1.rst``)
global routing          1 gcell edge a track over the router's reserve   inherited from Release 1.0.1
                        (first revision), detailed routing clean; not a
                        sign-off check
======================= ================================================ ===========================================
