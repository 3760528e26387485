Closing run closing-5
=====================

The closing run ``closing-5`` of Release 1.1 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8975666, with ``build/``
linked to an empty folder. Against ``closing-4`` (commit b20ff4c) that
commit adds the fix of the constraint read-back check (7f2030b) and the open
items of the project checks: the second revision's ECO utilization is
listed in ``signoff/pending`` under ``eco-checks:utilization:greenockite_b``
with its figure and cause, the project checks end ``OPEN`` on a listed item
and fail on any other, and ``make signoff`` ends ``PASS``, ``OPEN`` or
``FAIL`` as the sign-off does (doc/checks.rst, "Open items").

It rebuilt both revisions of Release 1.0.1 from synthesis to GDS and views,
then both ECO levels from those routed databases, signed off all four levels
with ``--record``, proved each revision pair equal and ran the project
checks on the layouts of both releases. It started at 19:10:51 and ended at
20:47:56 with ``make signoff: OPEN: eco-checks`` (exit 0).

All four layouts equal those of ``closing-4`` byte for byte (``final.def``
SHA-256 prefixes 5f8243439b0d, 78e06647e282, 52d3cbc137c5 and
0174d94e4c29), and each level's ``report.json`` gives the same figures as in
``closing-4`` except the bench's own run time. ``--record`` left
``runs/signoff.csv`` unchanged.

::

    SIGNOFF PASS greenockite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    EQUIVALENT (mode strict)
    project checks: PASS
    FAIL  greenockite_b utilization: 56.004% = (8951.3 um2 of cells + 30264.4 um2 of macros) / 298.782 x 234.360 um; target 56%, 55.990% to 56.000% within the outline's rounding; ...
    OPEN  greenockite_b utilization: listed as eco-checks:utilization:greenockite_b: 56.004% against the specification's 56% ...
    utilization: OPEN, 1 of 5 items failed, each listed in the pending list
    sdc readback: PASS, 44 items
    ECO project checks: OPEN, listed in signoff/pending: check-utilization
    make signoff: OPEN: eco-checks (each miss listed in signoff/pending)

The first ``EQUIVALENT`` proves the second revision's final netlist equal to
the first's, the second does the same for the two ECO levels.

Project checks
--------------

On the Release 1.0.1 layouts every project check passed, with the item
counts of ``closing-4``: scan shift 20, reset 21, clk insertion 12, SLVT
share 2, utilization 5, clock slew 2, pins 13, timing models 54, constraints
read back 44.

On the ECO layouts every check passed but one item: scan shift 20, reset
21, clk insertion 12 (at most 283.8 ps in the first revision and 263.8 ps in
the second, slow corner), SLVT share 2, clock slew 2, pins 13, timing models
54, and the constraints read back 44 (the check that ``closing-4`` failed
from its own fault, here run whole from the fixed commit). The utilization
check judged 5 items and failed one, the second revision's 56.004% against
56%, which ``signoff/pending`` lists; the first revision's 50.999% passed.

The cause of the miss is unchanged (runs/eco-1.rst): the outline is frozen
at Release 1.0.1's, whose scan-inserted netlist fills it to 55.997%, 2.33
um2 below the target, and the seven new scan flip-flops that the change
needs take 2.55 um2, so no patch of this change fits. Three patches (28, 68
and 43 cells) were made.

What was not run or stays open
------------------------------

- The utilization target of the second revision's ECO level, as above. It is
  the one item of Release 1.1 that is not met.
- The first revision's remaining global-routing edge of Release 1.0.1 is
  kept by the ECO (detailed routing clean, not judged by the sign-off).
- The release runs of the ECO levels from this run's clone
  (``runs/release-4.rst``) both gave ``SIGNOFF PASS`` (30 passed).
