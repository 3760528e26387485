Release 2.0, release runs from closing-7
========================================

``signoff run signoff/LEVEL.toml --release -j 8`` ran on both levels in
turn, in the clone and on the layouts of the closing run ``closing-7``
(commit b366b18), each with its own output folder
(``build/signoff/release_LEVEL``): from 00:33:51 to 00:59:04 and from
00:59:04 to 01:22:43. Under the release bars an open item fails, so the
goal that ``signoff/pending`` lists as open fails here::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 78216 (at most 78115) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 71209 (at most 71179) [open: ...]
    PASS  frozen       2 of 2 items passed, 190 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite_b (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Every other check passed, with the figures of ``closing-7`` (``record``
compares them with ``runs/signoff.csv`` as that run wrote it). The goal is
release 1.0.1's die area, which release 2.0's outlines, derived again by the
specification's rule from its own netlist, exceed by 101 and 30 um2
(``runs/closing-7.rst``, section Open items). Release 2.0 is therefore not
signed off under the release bars until the limits take the new outlines.

Further DRC draws
-----------------

The sign-off's DRC runs the deck on a draw of the die's windows (164 of 816
in the first revision, 149 of 744 in the second). Two further draws per
level ran in the same clone, ``signoff run signoff/LEVEL.toml --only drc
--seed N -j 6`` with their own output folders
(``build/signoff/drc_LEVEL_N``), beside the release runs:

=============== ===== ==================== =====================================
Level           Seed  Time                 Result
=============== ===== ==================== =====================================
greenockite     2     00:36:13 to 00:50:12 PASS, 3 of 3 items; 0 markers beyond the
                                           stock rules
greenockite     3     00:50:12 to 01:04:12 PASS, 3 of 3 items; 0 markers beyond the
                                           stock rules
greenockite_b   2     01:04:12 to 01:16:16 PASS, 3 of 3 items; 0 markers beyond the
                                           stock rules
greenockite_b   3     01:16:16 to 01:28:33 PASS, 3 of 3 items; 0 markers beyond the
                                           stock rules
=============== ===== ==================== =====================================
