Closing run closing-10
======================

The closing run ``closing-10`` of Release 2.1 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit 624f872, with ``build/``
linked to an empty folder. Against ``closing-9`` (commit 2baccce) that commit
adds the eight faults that the first ECO level's configuration plants in the
release 2.1 logic (Verification, Faults planted under the sign-off), and a
longer reason on the two pending rows; nothing that the flow or the ECO stage
reads changed. It built both revisions of Release 2.0 from the RTL, the
patched synthesis, the spare recipe and the ECO stage on both routed
databases, signed off all four levels with ``--record``, proved each pair of
revisions equal and ran the project checks on both releases' layouts. It
started at 09:06:57 and ended at 11:13:58 with ``make signoff: OPEN:
greenockite_eco greenockite_b_eco`` (exit 0).

::

    SIGNOFF PASS greenockite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greenockite_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
    SIGNOFF OPEN greenockite_b_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    EQUIVALENT (mode strict)
    project checks: PASS
    ECO project checks: PASS
    make signoff: OPEN: greenockite_eco greenockite_b_eco (each miss listed in signoff/pending)

The first ECO level passed one check more than in ``closing-9``, the planted
faults::

    PASS  faults       8 of 8 items passed, 566 s

Every layout equals ``closing-9``'s: the four ``final.def`` files byte for
byte (first revision 12954f99a010, second a4cb52ef5e71, ECO levels
e67322151f90 and 301c54cc369b, the first twelve digits of their SHA-256),
and the four GDS files record for record but for the dates in their library
and structure headers. ``--record`` wrote the same figures to
``runs/signoff.csv`` as ``closing-9``, so the file did not change. The
figures of ``closing-9`` stand for this run (setup +34.0 and +40.0 ps, hold
+11.4 and +11.9 ps on the ECO levels; cells added, removed, moved and resized
0; nets rerouted 109 of at most 109; DRC 0 beyond the stock rules; workload
power 29.15 and 29.32 mW), and so do its project-check items (chain 2 with
1,758 flip-flops on both ECO layouts, frozen masks PASS on 10 layers in both
revisions).

The open item is the one of ``closing-9``, the ``frozen`` check's
``layer/M1`` with 74 and 72 changes, listed in ``signoff/pending`` as a tool
item. Tried again with ``signoff run signoff/greenockite_eco.toml --only
frozen`` on ``closing-9``'s layout (run ``frozen-retry``), the same
sign-off version (1.6d) gave the same 74 changes.

Release runs
------------

The release runs ``release-8`` and the further DRC draws ran in the same
clone after the closing run, each with its own output folder. Both release
runs ran side by side, each ``signoff run signoff/LEVEL.toml --release -j
7`` (11:13:58 to 12:05:49 and to 11:48:24), then the four draws side by
side, each ``--only drc --seed N -j 3`` (12:05:49 to 12:34:49).

Both release runs passed every check but ``frozen``, whose open item fails
under the release bars::

    greenockite_eco
    FAIL  frozen       15 of 16 items passed, 184 s
    PASS  drc          3 of 3 items passed, 2158 s
    PASS  mutants      2 of 2 items passed, 2212 s
    PASS  faults       8 of 8 items passed, 890 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

    greenockite_b_eco
    FAIL  frozen       15 of 16 items passed, 209 s
    PASS  drc          3 of 3 items passed, 2021 s
    PASS  mutants      2 of 2 items passed, 2056 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite_b_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

=========================== ========== ========== =========================
Draw                        Seed 2     Seed 3     Windows
=========================== ========== ========== =========================
``greenockite_eco``         PASS       PASS       164 of 816 in each
``greenockite_b_eco``       PASS       PASS       149 of 744 in each
=========================== ========== ========== =========================

Each draw passed 3 of 3 items with no marker beyond the stock rules (1,593
to 1,739 s). The draws read the same GDS geometry as ``release-7``'s with
the same seeds.
