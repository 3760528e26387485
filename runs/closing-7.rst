Closing run closing-7
=====================

The closing run ``closing-7`` of Release 2.0 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit b366b18, with ``build/``
linked to an empty folder. Against ``closing-6`` that commit adds the fix of
the constraint read-back check in shift mode and reorders one comment in the
spare stage. It built both revisions from the RTL of the release 2.0 freeze
(commit 42d1b5f) to GDS and views, signed off both levels with
``--record``, proved the revisions equal and ran the project checks. It
started at 23:44:08 and ended at 00:33:51 with ``make signoff: OPEN``
(exit 0).

Both layouts equal those of ``closing-6`` byte for byte (``final.def``
SHA-256 prefixes 12954f99a010 and a4cb52ef5e71), and each level's
``report.json`` gives the same figures except the bench's own run time.
``--record`` wrote the figures to ``runs/signoff.csv``.

::

    SIGNOFF OPEN greenockite (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greenockite_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    sdc readback: PASS, 44 items
    project checks: PASS
    make signoff: OPEN: greenockite greenockite_b (each miss listed in signoff/pending)

Open items
----------

Each level leaves one item open, the goal ``die_area_um2``, which
``signoff/pending`` lists::

    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 78216 (at most 78115) [open: 78,216 um2 against release 1.0.1's outline of 78,115 um2. ...]

The goals are release 1.0.1's die areas. Release 2.0 derives its outlines
again from its own scan-inserted netlist by the specification's rule, and
that netlist has 48 more cells; the 24 macro clock gates alone take 16.8 um2,
more than the 16.6 um2 by which the cell area grew. At 51% the first
revision's core must hold 76,916 um2, and with the 1.08 um margin on each
side no die of any aspect ratio then stays within 78,115 um2 (78,119 um2 at
the least, for a square). The second revision keeps the first revision's
height and needs 71,206 um2 at least. Both figures stay open until
the limits take the new outlines. Every other check of both levels passed,
the workload power goal included.

Figures
-------

================================= ==================== ====================
Figure                            First revision       Second revision
================================= ==================== ====================
setup, slow corner, func          +33.3 ps             +40.1 ps
hold, every corner and mode       +11.4 ps             +11.9 ps
setup, slow corner, shift         +261.4 ps            +215.8 ps
clock slew at registers, typical  31.2 ps              34.1 ps
clock skew / port skew            25.6 / 6.6 ps        21.2 / 6.5 ps
workload power, without basis     29.14 mW             29.31 mW
``power_mw``, with 55.5 mW basis  84.64 mW             84.81 mW
static drop, VDD / VSS            0.90% / 0.78%        0.99% / 0.86%
DRC markers beyond stock rules    0                    0
router violations                 0                    0
cell area (no fill, decap, tap)   9,979.5 um2          10,030.7 um2
================================= ==================== ====================

Project checks, all passed: scan shift 20 items, reset 21, clk insertion 12,
macro clock 52, SLVT share 2, utilization 5, clock slew 2, pins 13, timing
models 54 and constraints read back 44.

Clock tree with the gates
-------------------------

The flow's clock report of each final layout gives every sink's arrival;
the macros are measured at their clock pins, behind their gates (middle of
early and late arrival, ps):

======== ======== ================ ================ ================
Revision Corner   Macros           Mean of all      Latest sink
                                   sinks
======== ======== ================ ================ ================
first    slow     205.3 to 252.8   247.6            285.3
first    typical  157.9 to 194.0   188.1            214.9
first    fast     131.8 to 161.9   156.6            177.6
second   slow     202.9 to 258.4   234.7            279.0
second   typical  155.6 to 197.4   178.2            213.2
second   fast     126.8 to 164.2   148.4            177.4
======== ======== ================ ================ ================

The project's insertion check reads 285.5 ps (first) and 279.0 ps (second)
at the slow corner against 350 ps, over 12,438 clk sinks (12,414 flip-flops
with the 111 spares, and 24 macros). The worst clock slew at any sink is 42.3
and 44.8 ps at the slow corner, at registers.

Global routing
--------------

The first revision's global routing ends with nine gcell edges one track
over the router's reserve, the second revision's with none. Six of the nine
lie on M6 over the east edge of the lower sine macro (x 197.2 to 199.5 um, y
23.4 and 36.5 um). The congestion report names the nets there: the write
data of tone banks 6 and 7 (``wd_in[62]``, ``[77]``, ``[78]``) through hold
buffers that the repair placed in the strip of rows inside the sine stack's
channel, whose wires cross the sine macro to reach the tone banks. The other
three lie where the channels of tone banks 2 and 3 and of banks 4 and 5 open
into the band (x 73.5 and 124.8 um, y 86.6 to 90.1 um), the kind of edge
that release 1.0.1 left once. A run without spare clusters in the strip
(``spares-b``) kept edges over the sine macro. Detailed routing is clean in
both revisions (0 violations), and the sign-off does not judge global
routing.
