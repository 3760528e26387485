Greenockite-CLI release notes
=============================

Greenockite-CLI is delivered as one flat hard block in ASAP7 in two
outlines, the first revision (level ``greenockite``) and the second
(``greenockite_b``), which gives up an east strip to the channel estimator.
Release 2.0 is the signed-off release, and its levels are the ones to
integrate. Release 3.0, a speed grade at 1,228.8 MHz, has its RTL frozen and
its layout built, and its closing runs ``closing-11`` and, on the corrected
RTL with the same layouts, ``closing-12`` gave SIGNOFF OPEN on the two
die-area goals alone.

Release history
---------------

======= ======================= ====================== ================================================ ========================================
Release Commit                  Closing run            What it is                                       Rebuild
======= ======================= ====================== ================================================ ========================================
1.0     c5a2d26                 ``closing-1``          first full layout of both revisions; SIGNOFF     ``git checkout c5a2d26 && make signoff``
                                                       OPEN, because its limits set the macros' added
                                                       power to zero
1.0.1   bc7fb49 (RTL 77a5668)   ``closing-3``          limits leave the macro power to the sign-off;    ``git checkout bc7fb49 && make signoff``
                                                       both levels SIGNOFF PASS
1.1     8975666, recorded at    ``closing-5``          the overflow interrupt as a functional ECO on    ``git checkout b0ed70e && make signoff``
        b0ed70e                                        1.0.1's routed layouts (levels
                                                       ``greenockite_eco``, ``greenockite_b_eco``); all
                                                       four levels SIGNOFF PASS
2.0     a771786 (RTL 42d1b5f)   ``closing-8``          full-layer revision: interrupt in the RTL, gated ``git checkout a771786 && make signoff``
                                (``closing-7`` at      macro clocks, spare cells; both levels SIGNOFF
                                b366b18: the same      PASS; the release to integrate
                                layouts, OPEN under
                                the old die area goal)
2.1     624f872 (RTL 42d1b5f    ``closing-10``         ``IRQ_SET`` and ``STATUS.TONE_WAIT`` in metal    ``git checkout 624f872 && make signoff``
        with ``eco/rtl.patch``) (``closing-9`` at      only on 2.0's spare cells (levels
                                2baccce: the same      ``greenockite_eco``, ``greenockite_b_eco``);
                                layouts)               OPEN on the ``frozen`` item ``layer/M1`` (tool
                                                       item); not signed off
3.0     6bdfb4a (RTL 01a692a)   ``closing-12``         1,228.8 MHz speed grade of both revisions;       ``git checkout 6bdfb4a && make signoff``
                                (``closing-11`` at     SIGNOFF OPEN on the two die-area goals alone
                                e43443d, RTL 47cab60:
                                the same layouts)
======= ======================= ====================== ================================================ ========================================

Each rebuild runs from a clean checkout of its commit with ``build/`` linked
to an empty folder.

Releases 2.0 and 2.1 stand on their closing runs ``closing-8`` and
``closing-10``, each of which rebuilt its release from a clean checkout;
their commits are unchanged and rebuild the same layouts, which was not
repeated since. Their sign-off there now fails ``lock``, because the lock
holds release 3.0's limits. ``signoff run signoff/greenockite.toml --only lock`` was run at
a771786 and at 624f872 (runs ``lock-2-0`` and ``lock-2-1``), and each gave
``FAIL lock`` with "2 of 2 locked files are missing or changed:
signoff/greenockite.limits.toml, signoff/greenockite_b.limits.toml". The
rest of their sign-off reads only their own commit's files and was not run
again. The earlier releases were not tried against the lock.

Release 1.0
-----------

Release 1.0 (commit c5a2d26) is the first full layout of both revisions. Its
closing run ``closing-1`` ended SIGNOFF OPEN, because its limits set the
macros' added power to zero
(`runs/closing-1.rst <../runs/closing-1.rst>`_, with the release runs in
`runs/release-1.rst <../runs/release-1.rst>`_).

Release 1.0.1
-------------

Release 1.0.1 (commit bc7fb49, RTL frozen at 77a5668) leaves the macro power
to the sign-off in its limits. Both levels gave SIGNOFF PASS in its closing
run ``closing-3`` (`runs/closing-3.rst <../runs/closing-3.rst>`_, with the
release runs in `runs/release-2.rst <../runs/release-2.rst>`_).

Release 1.1
-----------

Release 1.1 (commit 8975666, recorded at b0ed70e) adds the table-overflow
interrupt (``IRQ`` bit 2) as a functional ECO on release 1.0.1's routed
layouts, in the levels ``greenockite_eco`` and ``greenockite_b_eco``. All
four levels gave SIGNOFF PASS in its closing run ``closing-5``
(`runs/closing-5.rst <../runs/closing-5.rst>`_). The ECO itself is recorded
in `runs/eco-1.rst <../runs/eco-1.rst>`_ and the release runs in
`runs/release-3.rst <../runs/release-3.rst>`_ and
`runs/release-4.rst <../runs/release-4.rst>`_.

The ECO held the second revision to the specification's utilization of 56%
and reached 56.004%. That figure is a starting utilization, the one the
outline is sized for, and an ECO inside a frozen outline raises it by its
own cells. The base netlist met it at 55.997%, so the 56.004% after the ECO
is not a miss of the target. Its pending row left with the ECO levels.

Release 2.0
-----------

Release 2.0 is a full-layer revision of both outlines, and its levels
``greenockite`` and ``greenockite_b`` are the ones to integrate. Against
release 1.1 it takes the table-overflow interrupt (``IRQ`` bit 2) into the
RTL, gates each memory macro's clock with an ICGx8DC gate at the macro's
clock pin, enabled with the macro's chip enable, and adds 37 clusters of
spare cells (592 cells) for later metal-only changes. Its RTL was frozen at
commit 42d1b5f: 52,025 standard cells at LANES = 2 (12,641 flip-flops, 135
clock gates) and 24 macros, with the testbench, coverage and mutants passing
at their bars (runs ``rtl-2.0``).

Release 2.0 is signed off at commit a771786. That commit takes the limits
whose die area goals hold release 2.0's own outlines (78,216 and 71,209 um2,
derived at its RTL freeze by the specification's rule) and leaves the
pending list empty. Its closing run ``closing-8`` (one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with ``build/`` linked to an empty
folder, 02:17 to 03:16) built both revisions from the RTL, signed them off,
proved them equal and ran the project checks. The release runs
``release-6`` followed in the same clone
(`runs/closing-8.rst <../runs/closing-8.rst>`_). The layouts are byte for
byte those of ``closing-7`` (commit b366b18), so the four further DRC draws
of ``release-5`` stand for them
(`runs/release-5.rst <../runs/release-5.rst>`_).

================= ============================ =====================================
Level             ``make signoff`` (closing-8) ``signoff run --release`` (release-6)
================= ============================ =====================================
``greenockite``   SIGNOFF PASS: 28 passed      SIGNOFF PASS: 29 passed
``greenockite_b`` SIGNOFF PASS: 29 passed      SIGNOFF PASS: 30 passed
revisions         EQUIVALENT (strict)
project checks    PASS
``make signoff``  PASS
================= ============================ =====================================

``closing-7`` (commit b366b18) stays the record of the same layouts under the
release 1.0.1 limits, when the die area goal was open
(`runs/closing-7.rst <../runs/closing-7.rst>`_). A first closing run,
``closing-6``, failed one item of the project's constraint read-back check,
which b366b18 fixed (`runs/closing-6.rst <../runs/closing-6.rst>`_).

Closed in this release: the interrupt in the RTL with the release 1.1
testbench, the gated macro clocks (every macro clock pin on its own gate in
both final netlists, ``make check-macro-clock``), the spare cells, the
outlines derived again and held by the limits, the workload power of 29.1
and 29.3 mW against the 50 mW bound, the equivalence of the two revisions,
every project check, and the design review's rows of this release.

Open, not judged by the sign-off:

- Global routing of the first revision ends with nine gcell edges one track
  over the router's reserve. Six lie on M6 over the east edge of the lower
  sine macro, where timing repair placed hold buffers of tone banks 6 and
  7's write data in the sine channel's strip, and their wires cross the
  macro. Three lie at the band ends of tone-bank channels, like release
  1.0.1's one edge. Moving the spare clusters out of the strip left the six
  (run ``spares-b``, `runs/spares-1.rst <../runs/spares-1.rst>`_). The
  second revision has none. Detailed routing is clean on both
  (`runs/closing-7.rst <../runs/closing-7.rst>`__).
- The weaknesses listed in Verification and in Project checks: three mutant
  survivors argued equivalent, and a pending row that names no existing
  check is found by no check.

The targets against the figures of ``closing-8`` are tabled in the README.

Release 2.1
-----------

Release 2.1 adds ``IRQ_SET`` (0x0018, write-only: writing 1 to bit i sets
``IRQ`` bit i) and ``STATUS`` bit 19 ``TONE_WAIT`` (a tone was held while the
engine was active) as a metal-only change on release 2.0's spare cells, in
both outlines (levels ``greenockite_eco`` and ``greenockite_b_eco``). At
commit 624f872, release 2.0's RTL, scripts, testbench and limits stood
unchanged, so that make rebuilt its databases. The register change was a
patch on a copy of the sources (``eco/rtl.patch``, with the bench patch
``eco/bench.patch``), and the ECO was a stage that make ran on the rebuilt
release 2.0 databases (``eco.mk``):

- the patched RTL was synthesized with the release's own script, and
  ``eco/spares.txt`` built each changed cone from spare cells: 50 spares of
  ten clusters (one SDFHx1 for ``TONE_WAIT``, stitched into clk chain 2),
  the same by name in both revisions, checked against the patched synthesis
  by simulation before routing;
- the changed nets were routed on M2 to M5 only, in a scratch session with
  every other net held as special wiring, and their new branches were
  spliced into the release 2.0 DEF; no cell was added, removed, moved or
  resized;
- the masks that change are M2 to M5 and V1 to V4, eight in all (the mask
  check of the ECO levels).

These files, the ECO levels' configurations and their make targets left the
head with release 3.0, which carries the function in its RTL. They stay at
commit 624f872, and release 2.1 is rebuilt from there. The run record of
the change, with its cones, spares, map, chain stitch, reroute bound, timing
on the new paths and failed attempts, is
`runs/eco-2.rst <../runs/eco-2.rst>`_.

Its closing run ``closing-10`` (one ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 624f872 with ``build/`` linked to an empty folder,
09:07 to 11:14) rebuilt release 2.0, made the ECO on both revisions, signed
off all four levels, proved each pair of revisions equal and ran the project
checks on both releases' layouts. The release runs ``release-8`` and the
further DRC draws followed in the same clone
(`runs/closing-10.rst <../runs/closing-10.rst>`_). Its layouts equal those of
the first closing run of the release, ``closing-9`` (commit 2baccce), byte
for byte in DEF, and its figures are the same. 624f872 adds only the faults
that the first ECO level's sign-off plants in the new logic
(`runs/closing-9.rst <../runs/closing-9.rst>`_, with its release runs
``release-7``).

============================= =================================== ======================================
Level                         ``make signoff`` (closing-10)       ``signoff run --release`` (release-8)
============================= =================================== ======================================
``greenockite`` (2.0)         SIGNOFF PASS: 28 passed             SIGNOFF PASS (release-6, release 2.0)
``greenockite_b`` (2.0)       SIGNOFF PASS: 29 passed             SIGNOFF PASS (release-6, release 2.0)
``greenockite_eco`` (2.1)     SIGNOFF OPEN: 29 passed (planted    SIGNOFF FAIL: 30 passed; failed:
                              faults 8 of 8 caught); open:        ``frozen`` (the open item); DRC draws
                              ``frozen`` (``layer/M1``, tool      ``--seed 2`` and ``3`` PASS
                              item)
``greenockite_b_eco`` (2.1)   SIGNOFF OPEN: 28 passed; open:      SIGNOFF FAIL: 29 passed; failed:
                              ``frozen`` (``layer/M1``, tool      ``frozen`` (the open item); DRC draws
                              item)                               ``--seed 2`` and ``3`` PASS
revisions, 2.0 and 2.1        EQUIVALENT (strict), both pairs
project checks, 2.0 / 2.1     PASS / PASS (with the ECO
                              floorplan and mask checks)
``make signoff``              OPEN: ``greenockite_eco``,
                              ``greenockite_b_eco`` (each miss
                              listed)
============================= =================================== ======================================

Release 2.1 is not signed off. Every locked limit holds on both ECO levels
with release 2.0's outline, and every check passes but one item of the
sign-off's ``frozen`` check, ``layer/M1``. It counts the M1 enclosure of
each new VIA12 as an M1 change (74 and 72), one on each used spare's output
and one on each spare input whose tie via could not be kept. Every such
enclosure lies inside the cell's M1 pin, so the M1 mask is unchanged. The
mask check of the ECO levels compared the merged geometry of the two
releases' GDS, passed, and stood in for the item. No spare-cell change in
this kit can reach a spare's output without such a via, and this change
needs one at least, on the QN pin of the spare SDFHx1 that takes
``TONE_WAIT``. Tried again on ``closing-9``'s layout with the same sign-off
version, 1.6d (run ``frozen-retry``), the check gave the same 74 changes.
Tried once more on layouts rebuilt from commit 624f872 in a fresh clone
(run ``frozen-retry-2``: ``make final eco-final``, then ``signoff run
signoff/LEVEL.toml --only frozen`` on each ECO level, sign-off 1.6d), it
gave 74 and 72 changes again, the first listed at the place that
``closing-9`` gave.
The item was listed in ``signoff/pending`` as a tool item (reason starting
``tool:``), so ``make signoff`` ended OPEN and a release run failed on it.
Release 2.0 stays the signed-off release to integrate. Release 2.1's layouts
and views were built by ``make eco-final`` at commit 624f872 for
integrators who accept the open item.

The figures below come from ``closing-10`` (commit 624f872), equal to
``closing-9``'s.

=========================================== ================== =================== ==================
Release 2.1 figure                          Target             First revision      Second revision
=========================================== ================== =================== ==================
cells added, removed, moved, resized        0                  0, 0, 0, 0          0, 0, 0, 0
nets rerouted                               at most 109, the   109                 109
                                            scratch session's
                                            changed nets
masks changed                               M2 to M5, V1 to V4 M2 to M5, V1 to V4  M2 to M5, V1 to V4
setup / hold, func                          no negative slack  +34.0 / +11.4 ps    +40.0 / +11.9 ps
setup, shift                                no negative slack  +261.5 ps           +215.7 ps
workload power without / with the basis     at most 50 mW /    29.15 / 84.65 mW    29.32 / 84.82 mW
                                            estimate
ECO netlist against the patched synthesis   equal              ``equiv`` PASS      ``equiv`` PASS
bench, coverage, mutants of the patched RTL their bars         16/16; 98.7% and    same RTL
                                                               98.0%; 28/30 and
                                                               19/20
faults planted in the new logic             each caught by the 8 of 8 (``faults``) same RTL
                                            bench
=========================================== ================== =================== ==================

Closed in release 2.1: the change in function with its bench, coverage,
mutants and planted faults; the ECO on both revisions with no cell changed
and the reroute bound met; every locked limit on both ECO levels; both
revision pairs equivalent; the project checks on the ECO layouts; the design
review's rows P1, P2 and P4; the closing run, both release runs and the four
further DRC draws, each run to its end.

Open: the ``frozen`` item ``layer/M1`` of both ECO levels (tool item,
above), and the weaknesses of the release 2.1 bench listed in Verification.
Three survivors of the review draw are argued equivalent by hand. No mutant
of the sign-off's draws lies in the new logic, where eight planted faults
stand in and are caught. A ninth planted fault, the ``TONE_WAIT`` clear one
clk edge late, is not caught and is argued, not proved, to change nothing
that a port shows.

Release 3.0
-----------

Release 3.0 is a faster speed grade of the block, a full-layer revision of
both outlines with clk at ten times the 122.88 MHz sample rate, 1,228.8 MHz
(813.8 ps). Every other target stands: hclk at 400 MHz, scan shift at
100 MHz, the uncertainties of 27 and 8 ps on clk, the port budgets in
absolute terms (tone 360 ps, report 450 ps, AHB-Lite 1.1 and 1.25 ns, from
the mean clock arrival at the registers), insertion at most 350 ps, SLVT at
most 25%, setup at the slow corner with 5% OCV and hold at every corner,
the pin edges, the outline rule (51% at 1.4:1, and an east strip for 56%),
drop at most 3% per rail and a group period of at most 2,700 cycles, which
the testbench holds to 1,910. The neighbours' delays at the ports come from
their own logic, so the port budgets do not scale with the period.

The release went in two steps. The first moved the base and the testbench
to the new clock and measured where timing failed, with no RTL change for
timing. The second made the RTL timing changes and the flow changes, froze
the RTL, derived the outline and built and signed off the layout, with the
first step's testbench locked.

First step
~~~~~~~~~~

The first step carries the specification's limits for release 3.0:

============================ ============================ =============================
Limit                        Release 2.0                  Release 3.0
============================ ============================ =============================
clk period, func             904.2 ps                     813.8 ps
``max_delay_ns``, every mode 0.9                          0.8, one period of the faster
                                                          clk
drop basis per macro         2.5 mW (256x128), 1.0 mW     2.78 mW (256x128), 1.11 mW
                             (smaller), 55.5 mW in all    (smaller), 61.71 mW in all,
                                                          scaled by 10/9 with the clock
workload power goal          ``power_mw - 55.5``, at most ``power_mw - 61.71``, at most
                             50 mW                        50 mW, both configurations
die area goals               78,216 and 71,209 um2        release 2.0's, until the
                                                          limits take release 3.0's
                                                          outline
============================ ============================ =============================

The constraints time clk at 813.8 ps in functional mode, and every
``set_max_delay`` of the crossings and resets, in functional and shift mode,
is 0.8 ns. The design description gives clk at 0.8138 ns, so the sign-off
runs every bench run at that period.

Release 2.1's function (``IRQ_SET`` at 0x0018, ``STATUS`` bit 19
``TONE_WAIT``) is now in the base RTL and testbench, the release 2.1 RTL and
bench patches applied exactly. The eight faults planted in release 2.1 are
rewritten against the base RTL and are faults of the first level's sign-off
configuration. The ECO levels and everything that served only them have
left the head: their configurations, ``eco/``, ``eco.mk``, the ECO-level
scripts and the make targets ``eco-source``, ``eco-final``, ``eco-checks``,
``check-eco-floorplan``, ``check-eco-masks``, ``eco-paths``,
``eco-pictures`` and ``revision-equivalence-eco``. The base flow's own
routed timing ECO stage (``5_3_eco``) stays.

The four timing sweeps of the testbench's ``ahb`` run are placed from the
two clock periods. Two of their cases, a read delayed by the slot-start copy
and a pipelined read that meets a busy handshake, cannot occur with clk
faster than 833.3 ps, by the handshake timing of the interface
specification. At 813.8 ps the run checks what that timing allows and
repeats those two sweeps at 904.2 ps with their original checks
(Verification, The ratio of the two clocks). The sign-off run ``func-3-0``
at 813.8 ps gave bench 16 of 16 with ``bench_group_cycles`` 1,892, coverage
98.7% of lines and 98.0% of branches, mutants 28 of 30 and 19 of 20, and the
eight planted faults caught. The testbench was locked as this step left it,
and the second step did not change it.

``make ci`` runs the model self-tests, synthesis through global placement,
the equivalence of that netlist with the RTL, the early sign-off of both
levels, the floorplan check and one sign-off run (``signoff run
signoff/greenockite.toml --only lock,design,bench,coverage,mutants``).
``make signoff`` builds both revisions to GDS and views, signs off both
levels, proves the two revisions equal and runs the project checks. It was
not expected to pass after the first step, because timing at 813.8 ps
failed until the RTL timing changes of the second.

The trial ``trial-3-0`` synthesized and placed this step's RTL at 813.8 ps
(`runs/trial-3-0.rst <../runs/trial-3-0.rst>`_). Synthesis gives 53,057
cells. Global placement misses setup by 40.0 ps (first revision) and 45.5 ps
(second) over 25 and 20 endpoints; after repair and legalization the misses
are 151.5 and 313.9 ps, almost all on the tone writer's address into the
tone-bank macros. The record sorts the failing endpoints by family and gives
each family's planned RTL fix and its cost, 7 group cycles at most against
the 18 that the testbench's bound of 1,910 leaves. The first floorplan's
die areas, 78,420 and 71,418 um2, exceed release 2.0's outline, which the
limits still hold, so both die-area goals are listed as pending.

RTL timing changes
~~~~~~~~~~~~~~~~~~

The second step fixed the trial's failing paths in the RTL (commits abd90d9
and 47cab60), family by family, each at a cost of 0 cycles. The group period
stays at 1,892 cycles, as in release 2.0. The run record ``timing-3-0``
gives each family's worst slack and endpoint count before and after.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Change
   * - Tone writer into the address pins of the tone banks
     - A copy of the write enable, half select and address for each of the
       16 tone banks (``wr_en``, ``wr_half`` and ``wr_addr`` between
       ``tone_writer`` and ``tone_buffer``), loaded in the same cycle from
       the same sources. The 160 flip-flops stay apart, because synthesis
       joins no equal registers.
   * - Transform read select
     - ``read_second`` has one copy for each 32-bit quarter of the read
       register (4 flip-flops).
   * - Search power sum
     - The two byte squares of each part of a tap (real or imaginary) stand
       side by side in one word, with the part's signed cross term shifted
       into place, so that a tap's power is one sum of four words with a
       single carry chain in place of two chained sums. No register is
       added.
   * - Sequencer
     - The second half's first tone (``first_tone_sum``) is summed while the
       group's fields load and taken in the next cycle, in which the old
       design formed the sum. The group gap counter's saturation flag
       (``group_gap_full``) is set one count ahead.
   * - ``report_ready`` into the report port
     - ``report_tx`` holds the two words that follow the one on offer as
       prepared entries and advances them one cycle after an acceptance,
       from a registered copy of it (``accepted_last``). At each of the 34
       port registers (``report_valid``, ``report_last``,
       ``report_data[31:0]``) ``report_ready`` only selects between holding
       and the prepared word. The stream's rules at the port are unchanged.
   * - Not changed
     - The Zadoff-Chu phase loop, whose slack at global placement moves
       within the spread of the placer and closes at repair; the twiddle and
       transpose register stages (5 cycles each), since both families pass
       from detailed placement on; the macro clock-gate enables, at worst
       +126.1 ps (first revision) and +95.7 ps (second) after the clock tree.

A register stage between the squares and the power sum was tried first and
not kept. It delayed the end of each slot's search by one clk cycle, and
with it the next slot's UNSUPPORTED event. The locked testbench's
``IRQ_SET`` sweep then missed its case at the event's edge, and the ``ahb``
run failed at 813.8 ps. The single carry chain removes the same cause, two
carry chains in one cycle, with no added latency. The sweep's dependence on
the clocks' phase is listed as a weakness of the testbench (Verification,
Known weaknesses).

Flow changes
~~~~~~~~~~~~

Commit 0c3cd49 changes the flow:

- The floorplan puts a placement blockage over every part of the core that
  holds no row (26 blockages over the macro rows, their halos and the pin
  channels).
- Detailed placement legalizes the global placement before repair. Global
  placement leaves cells over the macros, up to about 90 um from the nearest
  row (1,039 cells inside the blockages of the first revision, 506 of them
  timing buffers), so repair now builds on legal sites, and the
  legalization after it moves none of its buffers. In the trial, whose flow
  repaired first, buffers on the tone-bank nets were legalized up to 83 um
  away after repair.
- The report stream's 34 output registers are fixed beside their east pins,
  each with room for a scan flip-flop up to SDFHx4, and ``report_ready``
  reaches them through a buffer tree of its own. Flip-flops keep their
  sites through the scan swap.
- ``make macro-gate-enables`` reports the setup slack at each macro clock
  gate's enable after the clock tree (Project checks, Macro clock gates).

Run ``timing-3-0`` built both revisions with the frozen RTL and this flow,
the flow of the closing run. Its own figures at the slow corner:

=============================== ================ ================
Stage                           First revision   Second revision
=============================== ================ ================
global placement (ideal clocks) -37.8 ps (44)    -24.9 ps (8)
detailed placement              +30.7 ps         +23.1 ps
clock tree                      +3.4 ps          +15.0 ps
global route                    +19.3 ps         +23.3 ps
detailed route and final        +18.5 ps         +28.6 ps
=============================== ================ ================

Hold after the ECO stage was +28.6, +19.4 and +10.7 ps (slow, typical,
fast) in the first revision and +30.7, +19.1 and +12.3 ps in the second.
The flow's clk insertion at the slow corner reached 279.2 ps (first
revision) and 285.4 ps (second) at the final stage. Global routing had no overflow, and detailed routing left
no violation. The ``report_ready`` path from the pin to a port register
took 197.7 ps at detailed placement with ideal clocks, with slack of +116.1
and +118.9 ps. Both revisions meet the freeze's bar of -41 ps at global
placement, but not the aim of no failing endpoint there, which the power
family (5 and 2 endpoints), the phase loop (1, first revision) and the
descrambler (1, second revision) miss before repair.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 47cab60. A later RTL change needs a reason from
a report or a failing test. One followed the closing run: the report unit's
record index for a report's last word is taken in four bits (commit
01a692a), because six four-state runs of the testbench found that word
unknown; both final netlists of ``closing-11`` are proved equal to the
corrected RTL (run record ``closing-11``), and the closing run
``closing-12`` signed off the corrected RTL (section Closing run on the
corrected RTL). The freeze run ``freeze-3-0`` (``signoff run
signoff/greenockite.toml --only lock,design,bench,coverage,mutants,faults``
on a clean clone of that commit) gave bench 16 of 16 at 813.8 ps with
``bench_group_cycles`` 1,892, coverage of 98.9% of lines and 98.1% of
branches, mutants 28 of 30 and 19 of 20 with the three survivors of release
2.0, and the eight planted faults caught.

Synthesis at LANES = 2 gives 53,589 standard cells (12,879 flip-flops, 135
clock gates) and 24 macros, with 9,181.4 um2 of standard cells in the
scan-inserted netlist (release 2.0: 52,025 cells and 8,962.5 um2) and 11.4%
SLVT cells. The outline is derived from that netlist by the specification's
rule:

=================== ========================= ========================= ==========
Revision            Core                      Die                       Die area
=================== ========================= ========================= ==========
first, 50.97%       329.076 x 235.170 um      331.236 x 237.330 um      78,612 um2
second, 56.00%      299.538 x 235.170 um      301.698 x 237.330 um      71,602 um2
=================== ========================= ========================= ==========

The second revision keeps the first one's core height. North, south and
west pins stand on the same coordinates in both revisions, as
``check-pins`` requires. Both die-area goals stay in ``signoff/pending``,
because the limits still hold release 2.0's 78,216 and 71,209 um2 and take
release 3.0's outline only after this step.

Closing run
~~~~~~~~~~~

The closing run ``closing-11`` is one ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit e43443d, with ``build/`` linked to an empty
folder. The release runs ``release-9`` and the further DRC draws followed
in the same clone.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - ``make signoff`` (``closing-11``)
     - ``signoff run --release`` (``release-9``)
   * - ``greenockite``
     - SIGNOFF OPEN, 28 passed, open: goals (``die_area_um2``)
     - SIGNOFF FAIL on goals (``die_area_um2``) alone, 29 passed, ``record`` 17 of 17
   * - ``greenockite_b``
     - SIGNOFF OPEN, 28 passed, open: goals (``die_area_um2``)
     - SIGNOFF FAIL on goals (``die_area_um2``) alone, 29 passed, ``record`` 17 of 17
   * - revisions
     - EQUIVALENT (mode strict)
     -
   * - project checks
     - PASS
     -
   * - further DRC draws
     -
     - ``signoff run --only drc --seed 2`` and ``--seed 3`` on each level, each with its own output folder: PASS on all four draws, no marker beyond the rules that stock blocks break (164 and 149 windows a draw)
   * - ``make signoff``
     - OPEN on the two die-area goals alone
     -

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Release 3.0 figure
     - Target
     - First revision
     - Second revision
   * - setup, slow corner, func (clk 813.8 ps)
     - no negative slack
     - +25.5 ps
     - +37.5 ps
   * - hold, every corner and mode
     - no negative slack
     - +9.3 ps
     - +12.2 ps
   * - setup, slow corner, shift
     - no negative slack
     - +241.9 ps
     - +223.5 ps
   * - clk insertion delay, slow corner
     - at most 350 ps
     - 279.2 ps
     - 285.4 ps
   * - SLVT share
     - at most 25% of cells
     - 11.48%
     - 13.11%
   * - utilization of the scan-inserted netlist
     - 51% / 56%
     - 50.97%
     - 56.00%
   * - die area (goal ``die_area_um2``, pending)
     - release 2.0's 78,216 / 71,209 um2
     - 78,612 um2 (pending)
     - 71,602 um2 (pending)
   * - workload power, without the basis
     - at most 50 mW
     - 32.87 mW
     - 32.92 mW
   * - static drop, basis of 61.71 mW
     - at most 3% per rail
     - 1.01%, 0.86%
     - 1.62%, 1.33%
   * - DRC, router markers
     - none
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
     - pass
   * - gate-level runs (``gatesim``)
     - every run passes
     - 24 of 24
     - 24 of 24

Closing run on the corrected RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing run ``closing-12`` is one ``make signoff SIGNOFF_FLAGS=--record``
in a fresh clone of commit 6bdfb4a, whose RTL is that of commit 01a692a,
with ``build/`` linked to an empty folder on a machine with no earlier
build (run record ``closing-12``). It built the same layouts as
``closing-11`` byte for byte (final DEF SHA-256 prefixes ``231782e2b03f`` and
``28b96c0a4c05``) and wrote the same figures to ``runs/signoff.csv``, so the
table above holds for it. Both levels gave SIGNOFF OPEN on their
``die_area_um2`` goals alone (28 passed), the revisions EQUIVALENT (mode
strict) and the project checks PASS; the function checks judged the
corrected RTL: bench 16 of 16, coverage 98.9% and 98.1%, mutants 28 of 30
and 19 of 20, faults 8 of 8. Its release runs ``release-10`` gave both
levels SIGNOFF FAIL on ``goals`` (``die_area_um2``) alone, 29 checks
passed, ``record`` 17 of 17, and the further DRC draws ``--seed 2`` and
``3`` of each level passed.

The later closing run ``closing-13`` (commit 4947ccc, run record
``closing-13``) has the same RTL, constraints and flow; its testbench case
``sizes`` holds a fourth slot of groups whose tone count is not a multiple
of four. It built the same layouts byte for byte, left ``runs/signoff.csv``
unchanged and gave the same verdicts: both levels SIGNOFF OPEN on
``die_area_um2`` alone, EQUIVALENT (mode strict), project checks PASS, with
bench 16 of 16, coverage 98.9% and 98.1%, mutants 28 of 30 and 19 of 20,
faults 8 of 8 and gate-level runs 24 of 24 on each level. The release
stays commit 6bdfb4a.

Open in release 3.0:

- Both die-area goals stand in ``signoff/pending`` with release 3.0's
  outline, 78,612 and 71,602 um2 against release 2.0's 78,216 and
  71,209 um2, until the limits take that outline.
- The ``ahb`` run's ``IRQ_SET`` sweep reaches the UNSUPPORTED event's edge by
  the phase of the two clocks, so an RTL change that moves the end of a
  slot's search can make it miss. The testbench is locked, and the weakness
  is listed with the others in Verification (Known weaknesses).
