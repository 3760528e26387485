Release 1.0.1
=============

Release 1.0.1 is built from commit bc7fb49, the commit of the closing run
``closing-3`` (``runs/closing-3.rst``), whose clone and layouts it used.
After that run, ``signoff run signoff/LEVEL.toml --release -j 8`` ran on
each level in turn, each with its own output folder
(``build/signoff/release_LEVEL``), from 14:48:50 to 15:17:17 and from
15:17:17 to 15:49:26. With the release bars nothing may be open, and the
``record`` check compares the figures with ``runs/signoff.csv``:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS greenockite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS greenockite_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed on both levels with the figures of ``closing-3``.

Further DRC draws
-----------------

The ``drc`` check runs the kit's deck on a fifth of the die's windows, drawn
by a seed. It was run twice more on each level with another seed
(``signoff run signoff/LEVEL.toml --only drc --seed N -j 4``, each with its
own output folder), on the same GDS. A marker in a rule that stock blocks
also break is counted but not judged; any other marker fails the check.

=========== ===================== ================= ============ ==========================
Level       Run                   Windows checked   Judged       Stock-rule markers
                                                    markers
=========== ===================== ================= ============ ==========================
first       ``closing-3``         164 of 816        0            116,700
first       ``--seed 2``          164 of 816        0            113,494 in 16 rules
first       ``--seed 3``          164 of 816        0            115,130 in 14 rules
second      ``closing-3``         149 of 744        0            108,577
second      ``--seed 2``          149 of 744        0            103,356 in 16 rules
second      ``--seed 3``          149 of 744        0            105,615 in 13 rules
=========== ===================== ================= ============ ==========================

The check's notes give the number of windows of each draw, not which ones,
so the overlap between the draws is not known. No draw found a marker
outside the stock rules.

Open at release:

======================= ================================================ ===========================================
Item                    Figure                                           Cause
======================= ================================================ ===========================================
global routing          1 gcell edge a track over the router's reserve   a cell cluster at the mouth of the pin
                        (first revision), detailed routing clean; not a  channel between tone banks 4 and 5; four
                        sign-off check                                   attempts (``runs/route-1.rst``,
                                                                         ``runs/closing-2.rst``)
======================= ================================================ ===========================================

Both levels of Release 1.0.1 are signed off.
