Closing run closing-8
=====================

The closing run ``closing-8`` of Release 2.0 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit a771786, with ``build/``
linked to an empty folder. Against ``closing-7`` that commit changes only the
limits, whose die area goals now hold Release 2.0's outlines (78,216 and
71,209 um2), and empties the pending list. No flow, RTL or constraint file
changed. The run started at 02:16:42 and ended at 03:16:10 with ``make
signoff: PASS`` (exit 0).

Both layouts equal those of ``closing-7`` byte for byte (``final.def``
SHA-256 prefixes 12954f99a010 and a4cb52ef5e71), and every figure that
``--record`` wrote equals the committed ``runs/signoff.csv``, which did not
change.

::

    SIGNOFF PASS greenockite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS greenockite_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    project checks: PASS
    make signoff: PASS

The goal that ``closing-7`` left open now passes on both levels::

    PASS  goals        3 of 3 items passed, 0 s

with ``die_area_um2`` 78,216 and 71,209 against the same bounds, and
``workload_power_mw`` 29.137 and 29.311 against 50.

Figures
-------

The figures are those of ``closing-7`` to the printed digit: setup at the
slow corner +33.3 and +40.1 ps, hold +11.4 and +11.9 ps, shift setup +261.4
and +215.8 ps, workload power 29.14 and 29.31 mW without the basis (84.64
and 84.81 mW with it), static drop 0.90/0.78% and 0.99/0.86%, no DRC marker
beyond the stock rules. Project checks: scan shift 20 items, reset 21, clk
insertion 12, macro clock 52, SLVT share 2, utilization 5, clock slew 2,
pins 13, timing models 54 and constraints read back 44, all passed.

Release runs (release-6)
------------------------

``signoff run signoff/LEVEL.toml --release -j 8`` then ran on both levels in
turn, in the same clone and on the same layouts, each with its own output
folder (``build/signoff/release_LEVEL``): from 03:16:10 to 03:42:22 and from
03:42:22 to 04:06:40. Both passed every check, ``record`` included, which
compares the figures with ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS greenockite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS greenockite_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The layouts being byte for byte those of ``closing-7``, the four further DRC
draws of ``release-5`` (``--seed`` 2 and 3 on each level, no marker beyond
the stock rules) stand for them, and no further draw was run.

Release 2.0 is signed off at commit a771786 by this run.
