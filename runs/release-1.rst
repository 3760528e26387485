Release 1.0
===========

Corrected cause: ``power`` and ``ir`` stopped on the locked limits' ``macro_mw`` of 0.0, which the sign-off takes only above zero, so these were not tool rows; the limits of Release 1.0.1 leave it unset (``runs/closing-3.rst``).

Release 1.0 is built from commit c5a2d26, the commit of the closing run
``closing-1`` (``runs/closing-1.rst``), whose clone and layouts it used.
After that run, ``signoff run signoff/LEVEL.toml --release -j 8`` ran on
each level in turn, each with its own output folder
(``build/signoff/release_LEVEL``), from 08:33:32 to 08:55:02 and from
08:55:02 to 09:17:30. With the release bars an open item fails, so both
levels end in SIGNOFF FAIL on the two tool rows:

::

    ERROR power        0 of 1 items passed, 805 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero [open: tool: ...]
    ERROR ir           0 of 1 items passed, 805 s
    SIGNOFF FAIL greenockite (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL greenockite_b (not signed off): 28 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults

Every other check passed on both levels, with the figures of ``closing-1``
(setup +27.1 and +40.7 ps, hold +11.5 and +12.0 ps, DRC and router markers
0, LVS pass). The ``record`` check is not run with ``--release``.

Open at release:

======================= ================================================ ===========================================
Item                    Figure                                           Cause
======================= ================================================ ===========================================
``power`` (both levels) not reported                                     tool: the sign-off refuses the
                                                                         specification's macro powers of zero
``ir`` (both levels)    not judged by the sign-off; 1.48% / 1.43% and    tool: as for power; ``make check-ir``
                        1.47% / 1.42% in the stand-in check              stands in
global routing          1 gcell edge a track over the reserve (first     a cell cluster under an M5 strap pair in
                        revision), detailed routing clean                the band; three attempts (route-1.rst)
mutant survivor         ``scan_state == SCAN_READ`` in the table port    test gap (verification document)
======================= ================================================ ===========================================

The design is not signed off.
