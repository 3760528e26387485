Closing run closing-9
=====================

The closing run ``closing-9`` of Release 2.1 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2baccce, with
``build/`` linked to an empty folder. It built both revisions of Release
2.0 from the RTL, then the patched synthesis, the spare recipe and the ECO
stage on both routed release 2.0 databases, signed off all four levels with
``--record``, proved each pair of revisions equal and ran the project checks
on both releases' layouts. It started at 05:13:45 and ended at 07:10:49 with
``make signoff: OPEN: greenockite_eco greenockite_b_eco`` (exit 0).

::

    SIGNOFF PASS greenockite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greenockite_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greenockite_b_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    EQUIVALENT (mode strict)
    project checks: PASS
    ECO project checks: PASS
    make signoff: OPEN: greenockite_eco greenockite_b_eco (each miss listed in signoff/pending)

The ECO project checks passed every item on the ECO layouts: scan shift 20
items (chain 2 with 1,758 flip-flops on both ECO layouts, the spare among
them), the four-state reset run 21, clk insertion 12, macro clock 52, SLVT
share 2, utilization 5, clock slew 2, pins 13, timing models 54,
constraints read back 44, the floorplan check on both ECO layouts (one used
spare flip-flop chained, 110 unused left out) and the mask comparison
(changed layers M1 shapes, M2 to M5 and V1 to V4; frozen masks PASS, 10
layers, on both revisions). ``--record`` wrote the four levels' figures to
``runs/signoff.csv``.

The release 2.0 layouts equal those of ``closing-7`` and ``closing-8``
byte for byte, and their figures are unchanged.

The open item
-------------

Each ECO level leaves one item open, the ``frozen`` check's ``layer/M1``,
which ``signoff/pending`` lists as a tool item::

    OPEN  frozen       15 of 16 items passed, 206 s
            fail layer/M1: 74 changes: _012295_ (VIA12 new at 316.521 221.859), ... [open: tool: ...]

The check counts the M1 enclosure of every new VIA12 as a change of M1 (74
in the first revision, 72 in the second): one on each used spare's output,
an M1 pin that no via reached before, and one on each spare input whose tie
via could not be kept. Each enclosure lies inside the cell pin it lands on,
so the M1 mask is unchanged, which ``make check-eco-masks`` shows on the
merged geometry of the two releases' GDS and which stands in for the item.
Every other ``frozen`` item passed: ``base_layers``, ``clock_tree``,
``ports``, ``pins``, ``pin_order``, ``outline`` and the layers V0 and V5 to
M9.

Figures
-------

====================================== ===================== =====================
Figure                                 ``greenockite_eco``   ``greenockite_b_eco``
====================================== ===================== =====================
setup, slow corner, func               +34.0 ps              +40.0 ps
hold, every corner and mode            +11.4 ps              +11.9 ps
setup, slow corner, shift              +261.5 ps             +215.7 ps
workload power, without the basis      29.15 mW              29.32 mW
``power_mw``, with the 55.5 mW basis   84.65 mW              84.82 mW
cells added, removed, moved, resized   0, 0, 0, 0            0, 0, 0, 0
nets rerouted (at most 109)            109                   109
DRC markers beyond stock rules         0                     0
patched synthesis (``synth_cells``)    52,223                the same netlist
====================================== ===================== =====================

No rewired path is among the worst. The second ECO level's worst paths are
Release 2.0's (setup ``u_ifft.twiddle_word[75]`` to a multiplier register,
40.0 against 40.1 ps; hold the same path to the same 11.9 ps). In the first,
hold is Release 2.0's path to the same 11.4 ps, and the worst setup path is
now ``u_search.u_power.high_square[1][0]`` to ``out_power0[27]`` at
+34.0 ps, above Release 2.0's worst of +33.3 ps (``report_ready`` to
``u_report.report_last``), which the new neighbouring wires changed in its
extracted coupling; neither path was touched. Workload power rose by
0.01 mW in each revision.

Release runs
------------

The release runs ``release-7`` and the further DRC draws ran in the same
clone after the closing run, each with its own output folder; the second
ECO level's DRC draws ran beside its release run, each ``--only drc --seed
N -j 4``.

``signoff run signoff/greenockite_eco.toml --release -j 8`` (07:10:49 to
07:41:48) passed every check but ``frozen``, whose open item fails under
the release bars::

    FAIL  frozen       15 of 16 items passed, 148 s
    PASS  drc          3 of 3 items passed, 1842 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

``--only drc --seed 2`` and ``--seed 3`` on ``greenockite_eco`` (07:10:49
to 07:30:36 and 07:30:36 to 07:50:54): PASS, 3 of 3 items each, no marker
beyond the stock rules.

The release run of ``greenockite_b_eco`` and its two draws, which had been
stopped unfinished, were run again later in the same clone and build folder,
with nothing rebuilt and the same commit: ``signoff run signoff/greenockite_b_eco.toml --release -j 8``
(08:40:22 to 09:14:05) beside ``--only drc --seed 2`` and ``--seed 3``,
each ``-j 3`` (08:40:22 to 09:06:36 and to 09:06:59). The release run
passed every check but ``frozen``, whose open item fails under the release
bars, as in the first revision::

    FAIL  frozen       15 of 16 items passed, 202 s
            fail layer/M1: 72 changes: _012295_ (VIA12 new at 294.651 221.787), ...
    PASS  drc          3 of 3 items passed, 1989 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite_b_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Both draws passed, 3 of 3 items each (1,570 s and 1,594 s), with no marker
beyond the stock rules; each ran the deck on 149 of the die's 744 windows.
