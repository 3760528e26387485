Closing run closing-12
======================

The closing run ``closing-12`` of release 3.0 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 6bdfb4a, with ``build/``
linked to an empty folder, on a machine with no earlier build. Its RTL is
that of commit 01a692a, the frozen RTL of commit 47cab60 with the report
unit's four-bit record index (closing record ``closing-11``, section After
the closing run). Against ``closing-11``'s commit e43443d, the flow's inputs
differ in that RTL line and in two comments of the shift-mode constraints;
the other changes are documents, generated tables, the power-table script
and its make target, and run records. It built both revisions from
synthesis to GDS and
hand-off views, signed off both levels, proved the revisions equal and ran
the project checks. It started at 05:56:43 and ended at 07:16:43 with
``make signoff: OPEN: greenockite greenockite_b (each miss listed in
signoff/pending)`` (exit 0)::

    SIGNOFF OPEN greenockite (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN greenockite_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    project checks: PASS

The one open item on each level is the goal ``die_area_um2``, which the
pending list carries, as in ``closing-11``::

    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 78612 (at most 78216) [open: ...]
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 71602 (at most 71209) [open: ...]

Same layouts as closing-11
--------------------------

The corrected RTL gave the same layouts as the frozen RTL: the final DEF of
each revision has the SHA-256 prefix of ``closing-11``'s (``231782e2b03f``
and ``28b96c0a4c05``, as the pin tables give), and ``--record`` wrote
figures equal to ``closing-11``'s, so ``runs/signoff.csv`` is unchanged.
The figures that both runs print were compared with ``closing-11``'s record
and are equal: the sign-off's figures line of each level (setup +25.5 and
+37.5 ps, hold +9.3 and +12.2 ps, workload power 32.87 and 32.92 mW, cell
area 10,189 and 10,192 um2), and the project checks' clk insertion (279.2
and 285.4 ps), SLVT share (11.48% and 13.11%) and utilization (50.97% and
56.00%). With the same DEF, the other figures of ``closing-11``'s tables
stand for this run.

What this run adds is the function sign-off of the corrected RTL, on the
first level's configuration: lock 3 of 3, design 14 of 14, bench 16 of 16
(group period 1,892 cycles), coverage 98.9% of lines and 98.1% of branches,
mutants 28 of 30 and 19 of 20 (the three survivors of release 2.0, argued
in the verification document), faults 8 of 8, ``rtl`` 7 of 7 and gate-level
simulation 24 of 24 on each level.

Project checks
--------------

All passed: scan shift 20 items, reset X 21, clock insertion 12, macro
clock 52, SLVT share 2, utilization 5, clock slew 2, pins 13, timing models
54 and constraints read back 44.

Release runs (release-10)
-------------------------

``signoff run signoff/LEVEL.toml --release -j 7`` then ran on both levels
side by side, in the same clone and on the same layouts, each with its own
output folder (``build/signoff/release_LEVEL``), from 07:16:43 to 08:35:26.
A release run allows no open item, so the die-area goals, pending in the
closing run, fail there; every other check passed, ``record`` included,
which compares the figures with the ``runs/signoff.csv`` that the closing
run wrote::

    FAIL  goals        2 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 1594 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
    FAIL  goals        2 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite_b (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Two further DRC draws of each level, ``signoff run signoff/LEVEL.toml
--only drc --seed 2`` and ``--seed 3`` (``-j 3`` each, four side by side,
each with its own output folder, 08:35:26 to 09:04:31), all passed::

    greenockite   --seed 2  PASS  drc  3 of 3 items passed  164 of 816 windows
    greenockite   --seed 3  PASS  drc  3 of 3 items passed  164 of 816 windows
    greenockite_b --seed 2  PASS  drc  3 of 3 items passed  149 of 744 windows
    greenockite_b --seed 3  PASS  drc  3 of 3 items passed  149 of 744 windows

Each found markers only in the rules that stock blocks break too, which the
sign-off does not judge.

What was not checked here
-------------------------

- ``record`` compares nothing on a recording run; the release runs compare
  against the figures that this run wrote to ``runs/signoff.csv``.
- Antenna rules: the kit has none (N/A).
- The DRC deck ran on a drawn share of the die's windows (164 of 816 on the
  first revision); the release runs and the further draws cover others.
