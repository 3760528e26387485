Closing run closing-11
======================

The closing run ``closing-11`` of release 3.0 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit e43443d (RTL frozen at
47cab60), with ``build/`` linked to an empty folder. It built both revisions
from synthesis to GDS and hand-off views, signed off both levels, proved the
revisions equal and ran the project checks. It started at 19:02:25 and ended
with ``make signoff: OPEN: greenockite greenockite_b (each miss listed in
signoff/pending)`` (exit 0)::

    SIGNOFF OPEN greenockite (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN greenockite_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    project checks: PASS

The one open item on each level is the goal ``die_area_um2``, which the
pending list carries::

    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 78612 (at most 78216) [open: ...]
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 71602 (at most 71209) [open: ...]

The limits hold release 2.0's outline; release 3.0's outline, derived from
the frozen netlist by the specification's rule, is 78,612 um2 (die 331.236 x
237.330 um) and 71,602 um2 (301.698 x 237.330 um). The other two goals pass:
``bench_group_cycles`` 1,892 (at most 2,700) and ``workload_power_mw``
32.87 and 32.92 mW (at most 50). The layouts are those of run
``timing-3-0`` (the same commit's flow on the same thread count; the pin
tables' DEF hashes 231782e2b03f and 28b96c0a4c05 are equal).

Figures
-------

=========================================== ==================== ====================
Figure                                      First revision       Second revision
=========================================== ==================== ====================
setup, SS, func (clk 813.8 ps)              +25.5 ps             +37.5 ps
setup, TT and FF, func                      +131.7, +180.8 ps    +128.5, +170.7 ps
``report_ready`` into the port registers,   +47.9 ps             +37.5 ps
SS
hold, worst over corners and modes          +9.3 ps (FF)         +12.2 ps (FF)
hold, SS and TT                             +28.6, +19.4 ps      +30.4, +19.0 ps
setup, SS, shift (10 ns)                    +241.9 ps            +223.5 ps
clk insertion, SS (project check)           279.2 ps             285.4 ps
SLVT share of standard cells                11.48%               13.11%
utilization of the scan-inserted netlist    50.97%               56.00%
workload power, with the basis              94.58 mW             94.63 mW
workload power, without the basis           32.87 mW             32.92 mW
static drop, VDD and VSS                    1.01%, 0.86%         1.62%, 1.33%
DRC markers (kit's deck), router markers    0, 0                 0, 0
LVS, gate-level simulation                  pass, 24 of 24       pass, 24 of 24
cells placed (all kinds but fill and taps)  63,245               62,962
=========================================== ==================== ====================

The ``report_ready`` paths end at ``report_data[15]`` on the first revision
and at ``report_last`` on the second.

The worst setup path of the second revision is ``report_ready`` into
``u_report.report_last``: the port budget of 450 ps leaves 336.8 ps inside
the block less setup and derate, and the path meets it with 37.5 ps. The
first revision's worst setup paths are the transposer's direction
(``u_ifft.vertical``) into the butterfly's first adders (+25.5 ps) and the
twiddle word into the multipliers (+27.4 ps), the two families whose register
stages, at 5 cycles each, were not taken (run record ``timing-3-0``).

Function, on the first level's configuration: lock 3 of 3, design 14 of 14,
bench 16 of 16 (group period 1,892 cycles), coverage 98.9% of lines and
98.1% of branches, mutants 28 of 30 and 19 of 20 (the three survivors of
release 2.0), faults 8 of 8. Gate-level simulation ran all twelve runs on
the synthesized and on the final netlist of each level, from three random
starts and from all ones.

SLVT share by stage
-------------------

Share of SLVT cells among the standard cells (fill, decap and tap cells
left out), counted from each stage's DEF of this run; synthesis gave
11.4% of 53,589 cells.

============================== ============== ===============
Stage                          First revision Second revision
============================== ============== ===============
global placement               7.62%          7.20%
detailed placement, repaired   9.51%          7.99%
clock tree                     10.09%         10.60%
global route                   11.74%         13.39%
final (spare cells in)         11.48%         13.11%
============================== ============== ===============

The plan of at most 20% holds at every stage, against the specification's
25%.

Project checks
--------------

All passed: scan shift 20 items (8 chains, 12,873 scan flip-flops on each
level), reset X 21, clock insertion 12, macro clock 52, SLVT share 2,
utilization 5, clock slew 2, pins 13 (north, south and west pins keep their
coordinates between the revisions, the 53 east pins their order), timing
models 54 and constraints read back. The clock-insertion check gives, at
the slow corner, 279.2 ps at ``u_ifft.u_work0.u_macro/clk`` and 285.4 ps at
``u_ifft.u_butterfly.odd_difference_re[15]``, against 350 ps.

Release runs (release-9)
------------------------

``signoff run signoff/LEVEL.toml --release -j 7`` then ran on both levels
side by side, in the same clone and on the same layouts, each with its own
output folder (``build/signoff/release_LEVEL``), from 20:24:40. A release
run allows no open item, so the die-area goals, pending in the closing run,
fail there; every other check passed, ``record`` included, which compares
the figures with the ``runs/signoff.csv`` that the closing run wrote::

    FAIL  goals        2 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels
    FAIL  goals        2 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL greenockite_b (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Two further DRC draws of each level, ``signoff run signoff/LEVEL.toml
--only drc --seed 2`` and ``--seed 3`` (``-j 3`` each, four side by side,
each with its own output folder), all passed::

    greenockite   --seed 2  PASS  drc  3 of 3 items passed  164 of 816 windows
    greenockite   --seed 3  PASS  drc  3 of 3 items passed  164 of 816 windows
    greenockite_b --seed 2  PASS  drc  3 of 3 items passed  149 of 744 windows
    greenockite_b --seed 3  PASS  drc  3 of 3 items passed  149 of 744 windows

Each found markers only in the rules that stock blocks break too, which the
sign-off does not judge.

After the closing run: the report unit's last record word
---------------------------------------------------------

The testbench's twelve runs in the four-state simulator (``make
bench-four-state`` at 813.8 ps, on the frozen RTL of commit 47cab60) then
failed six runs (``combs`` twice, ``table`` twice, ``ahb``, ``resets``)::

    ERROR 24842.9 ns: report stream: offered word unknown: xxxxxxxx last 1
    ERROR 30133.4 ns: report stream: mismatch at word 33: expected 0001fd91 last 1, seen 00000000 last 1

The unknown word is the last one of a report of 8 records, word 16, whose
prepared entry ``report_tx`` read as ``rep_records[32*(following_index[3:0]
- 4'd1) +: 32]``. The subtraction is evaluated at 32 bits, so word 16 gives a
select at -32, below the vector, which is unknown in four-state simulation.
Verilator, which the sign-off's bench, coverage and mutants use, masks the
select into the vector and reads record word 15, as intended, and the
synthesized netlist does the same: the gate-level runs of this run passed,
the exact report compares of ``combs`` and ``table`` included.

The RTL now takes the record index in four bits (``following_record``),
commit 01a692a, a change made for the failing four-state runs. With
it all twelve four-state runs pass, and the twelve two-state runs pass at
813.8 ps. The final netlists of both revisions of this run were proved equal
to the corrected RTL by the project's equivalence check (the checker's mode
replace, ``scan_en`` held at 0, scan outputs taken off, an unknown in the
RTL taken as any value): EQUIVALENT for ``greenockite`` and
``greenockite_b``. The layouts of ``closing-11`` therefore implement the
corrected RTL; this run's sign-off was not run on it, and its
function checks (bench, coverage, mutants, faults) judged the RTL before the
change.

What was not checked here
-------------------------

- ``record`` compares nothing on a recording run; the release runs compare
  against the figures that this run wrote to ``runs/signoff.csv``.
- Antenna rules: the kit has none (N/A).
- The DRC deck ran on a drawn share of the die's windows (164 of 816 on the
  first revision); the release runs and the further draws cover others.
- A whole sign-off of the corrected RTL (see above) was not run here; the
  later closing run ``closing-12`` ran it and built the same layouts.
