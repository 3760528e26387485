Closing run closing-13
======================

The closing run ``closing-13`` was one ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 4947ccc, with ``build/`` linked to an empty
folder, on a machine with no earlier build. Its RTL, constraints and flow
are those of ``closing-12`` (commit 6bdfb4a, RTL of 01a692a); what differs
is the testbench's ``sizes`` case, which holds a fourth slot of groups whose
tone count is not a multiple of four (commit 001f04a), the three-lane test
``make lanes-test`` that the sign-off does not run, documents and run
records. It started at 14:58 and ended 3,954 s later with ``make signoff:
OPEN: greenockite greenockite_b (each miss listed in signoff/pending)``
(exit 0)::

    SIGNOFF OPEN greenockite (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN greenockite_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    project checks: PASS

The one open item on each level is the goal ``die_area_um2`` (78,612 and
71,602 um2 against the limits' 78,216 and 71,209 um2), which the pending
list carries, as in ``closing-12``.

The final DEFs have the SHA-256 prefixes of ``closing-11`` and
``closing-12`` (``231782e2b03f`` and ``28b96c0a4c05``), and ``--record``
left ``runs/signoff.csv`` unchanged. The figures line of each level is
equal to ``closing-12``'s (setup +25.5 and +37.5 ps, hold +9.3 and +12.2 ps,
workload power 32.87 and 32.92 mW, group period 1,892 cycles).

With the extended ``sizes`` case, the function checks gave on each level:
lock 3 of 3, design 14 of 14, bench 16 of 16, coverage 98.9% of lines and
98.1% of branches, mutants 28 of 30 and 19 of 20 (the same three
survivors), ``rtl`` 7 of 7 and gate-level simulation 24 of 24 (every run,
both ``sizes`` runs among them, on the synthesized and the final netlist
from three random starts and from all ones); faults 8 of 8 on the first
level. The project checks all passed: scan shift 20 items,
reset X 21, clock insertion 12, macro clock 52, SLVT share 2, utilization
5, clock slew 2, pins 13, timing models 54 and constraints read back 44.

No release run (``--release``) or further DRC draw was made on this clone;
those of ``closing-12`` (``release-10``) stand for the same layouts.
