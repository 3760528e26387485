# Greenockite-CLI

Greenockite-CLI is the cross-link interference SRS-RSRP measurement engine of
a 5G TDD handset modem. It takes frequency-domain tones of two receive
branches from the FFT, correlates each sounding resource with its Zadoff-Chu
base sequence, transforms the product into a delay profile with a
memory-based radix-4 inverse transform, and reports per slot the power in
each resource's delay window, less the noise floor and averaged over
occasions. It is one flat block in ASAP7 at 1,105.92 MHz with 24 SRAM macros
and about 52,000 standard cells, delivered in two outlines: the first
revision (`greenockite`) and the second (`greenockite_b`), which gives up an
east strip to the channel estimator.

<img src="doc/images/greenockite_floorplan.png" alt="floorplan of the first revision of release 2.0" width="420">

## Release 2.1

Release 2.1 adds `IRQ_SET` (0x0018, write-only: writing 1 to bit i sets
`IRQ` bit i) and `STATUS` bit 19 `TONE_WAIT` (a tone was held while the
engine was active) as a metal-only change on Release 2.0's spare cells, in
both outlines (levels `greenockite_eco` and `greenockite_b_eco`). Release
2.0's RTL, scripts, testbench and limits stay as they are, so that make
rebuilds its databases; the register change is a patch on a copy of the
sources (`eco/rtl.patch`, with the bench patch `eco/bench.patch`), and the
ECO is a stage that make runs on the rebuilt release 2.0 databases
([eco.mk](eco.mk)):

- the patched RTL is synthesized with the release's own script, and
  [eco/spares.txt](eco/spares.txt) builds each changed cone from spare
  cells: 50 spares of ten clusters (one SDFHx1 for `TONE_WAIT`, stitched
  into clk chain 2), the same by name in both revisions, checked against
  the patched synthesis by simulation before routing;
- the changed nets are routed on M2 to M5 only, in a scratch session with
  every other net held as special wiring, and their new branches are spliced
  into the release 2.0 DEF; no cell is added, removed, moved or resized;
- the masks that change are M2 to M5 and V1 to V4, eight in all
  (`make check-eco-masks`).

The run record of the change, with its cones, spares, map, chain stitch,
reroute bound, timing on the new paths and failed attempts, is
[runs/eco-2.rst](runs/eco-2.rst).

Its closing run `closing-10` (one `make signoff SIGNOFF_FLAGS=--record` in
a fresh clone of commit 624f872 with `build/` linked to an empty folder,
09:07 to 11:14) rebuilt Release 2.0, made the ECO on both revisions, signed
off all four levels, proved each pair of revisions equal and ran the project
checks on both releases' layouts; the release runs `release-8` and the
further DRC draws followed in the same clone
([runs/closing-10.rst](runs/closing-10.rst)). Its layouts equal those of
the first closing run of the release, `closing-9` (commit 2baccce), byte for
byte in DEF, and its figures are the same; 624f872 adds only the faults that
the first ECO level's sign-off plants in the new logic
([runs/closing-9.rst](runs/closing-9.rst) with its release runs `release-7`).

| Level | `make signoff` (closing-10) | `signoff run --release` (release-8) |
|---|---|---|
| `greenockite` (2.0) | SIGNOFF PASS: 28 passed | (release-6, Release 2.0) SIGNOFF PASS |
| `greenockite_b` (2.0) | SIGNOFF PASS: 29 passed | (release-6, Release 2.0) SIGNOFF PASS |
| `greenockite_eco` (2.1) | SIGNOFF OPEN: 29 passed (planted faults 8 of 8 caught); open: frozen (layer/M1, tool item) | SIGNOFF FAIL: 30 passed; failed: frozen (the open item); DRC draws `--seed 2` and `3` PASS |
| `greenockite_b_eco` (2.1) | SIGNOFF OPEN: 28 passed; open: frozen (layer/M1, tool item) | SIGNOFF FAIL: 29 passed; failed: frozen (the open item); DRC draws `--seed 2` and `3` PASS |
| revisions, 2.0 and 2.1 | EQUIVALENT (strict), both pairs | |
| project checks, 2.0 / 2.1 | PASS / PASS (with `check-eco-floorplan` and `check-eco-masks`) | |
| `make signoff` | OPEN: `greenockite_eco`, `greenockite_b_eco` (each miss listed) | |

**Release 2.1 is not signed off.** Every locked limit holds on both ECO
levels with Release 2.0's outline, and every check passes but one item of
the sign-off's `frozen` check, `layer/M1`: it counts the M1 enclosure of
each new VIA12 as an M1 change (74 and 72), one on each used spare's output
and one on each spare input whose tie via could not be kept. Every such
enclosure lies inside the cell's M1 pin, so the M1 mask is unchanged; `make
check-eco-masks` compares the merged geometry of the two releases' GDS,
passes, and stands in for the item. No spare-cell change in this kit can
reach a spare's output without such a via, and this change needs one at
least, on the QN pin of the spare SDFHx1 that takes `TONE_WAIT`. Tried again
on `closing-9`'s layout with the same sign-off version, 1.6d (run
`frozen-retry`), the check gave the same 74 changes. The item is listed in
`signoff/pending` as a tool item (reason starting `tool:`), so `make
signoff` ends OPEN and a release run fails on it. Release 2.0 stays the
signed-off release to integrate; Release 2.1's layouts and views are built
by `make eco-final` for integrators who accept the open item.

The figures below come from `closing-10` (commit 624f872), equal to
`closing-9`'s.

| Release 2.1 figure | Target | First revision | Second revision |
|---|---|---|---|
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted | at most 109, the scratch session's changed nets | 109 | 109 |
| masks changed | M2 to M5, V1 to V4 | M2 to M5, V1 to V4 | M2 to M5, V1 to V4 |
| setup / hold, func | no negative slack | +34.0 / +11.4 ps | +40.0 / +11.9 ps |
| setup, shift | no negative slack | +261.5 ps | +215.7 ps |
| workload power without / with the basis | at most 50 mW / estimate | 29.15 / 84.65 mW | 29.32 / 84.82 mW |
| ECO netlist against the patched synthesis | equal | `equiv` PASS | `equiv` PASS |
| bench, coverage, mutants of the patched RTL | their bars | 16/16; 98.7% and 98.0%; 28/30 and 19/20 | same RTL |
| faults planted in the new logic | each caught by the bench | 8 of 8 (`faults`) | same RTL |

Closed in Release 2.1: the change in function with its bench, coverage,
mutants and planted faults; the ECO on both revisions with no cell changed
and the reroute bound met; every locked limit on both ECO levels; both
revision pairs equivalent; the project checks on the ECO layouts; the design
review's rows P1, P2 and P4 ([doc/design_review.rst](doc/design_review.rst));
the closing run, both release runs and the four further DRC draws, each run
to its end.

Open: the `frozen` item `layer/M1` of both ECO levels (tool item, above);
the weaknesses of the release 2.1 bench listed in
[doc/verification.rst](doc/verification.rst) (three survivors of the review
draw argued equivalent by hand; no mutant of the sign-off's draws lies in
the new logic, where eight planted faults stand in and are caught; a ninth
planted fault, the `TONE_WAIT` clear one clk edge late, is not caught and is
argued, not proved, to change nothing that a port shows).


## Release 2.0

Release 2.0 is a full-layer revision of both outlines, and its levels
`greenockite` and `greenockite_b` are the ones to integrate. Against Release
1.1 it takes the table-overflow interrupt (`IRQ` bit 2) into the RTL, gates
each memory macro's clock with an ICGx8DC gate at the macro's clock pin,
enabled with the macro's chip enable, and adds 37 clusters of spare cells
(592 cells) for later metal-only changes. Its RTL was frozen at commit
42d1b5f: 52,025 standard cells at LANES = 2 (12,641 flip-flops, 135 clock
gates) and 24 macros, with the testbench, coverage and mutants passing at
their bars (runs `rtl-2.0`).

**Release 2.0 is signed off at commit a771786.** That commit takes the
limits whose die area goals hold Release 2.0's own outlines (78,216 and
71,209 um2, derived at its RTL freeze by the specification's rule) and
leaves the pending list empty. Its closing run `closing-8` (one `make
signoff SIGNOFF_FLAGS=--record` in a fresh clone with `build/` linked to an
empty folder, 02:17 to 03:16) built both revisions from the RTL, signed them
off, proved them equal and ran the project checks; the release runs
`release-6` followed in the same clone
([runs/closing-8.rst](runs/closing-8.rst)). The layouts are byte for byte
those of `closing-7` (commit b366b18), so the four further DRC draws of
`release-5` stand for them ([runs/release-5.rst](runs/release-5.rst)).

| Level | `make signoff` (closing-8) | `signoff run --release` (release-6) |
|---|---|---|
| `greenockite` | SIGNOFF PASS: 28 passed | SIGNOFF PASS: 29 passed |
| `greenockite_b` | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 30 passed |
| revisions | EQUIVALENT (strict) | |
| project checks | PASS | |
| `make signoff` | PASS | |

`closing-7` (commit b366b18) stays the record of the same layouts under the
release 1.0.1 limits, when the die area goal was open
([runs/closing-7.rst](runs/closing-7.rst)); a first closing run,
`closing-6`, failed one item of the project's constraint read-back check,
fixed in b366b18 ([runs/closing-6.rst](runs/closing-6.rst)).

Closed in this release: the interrupt in the RTL with the release 1.1
testbench, the gated macro clocks (every macro clock pin on its own gate in
both final netlists, `make check-macro-clock`), the spare cells, the outlines
derived again and held by the limits, the workload power of 29.1 and 29.3 mW
against the 50 mW bound, the equivalence of the two revisions, every project
check, and the design review's rows of this release
([doc/design_review.rst](doc/design_review.rst)).

Open, not judged by the sign-off:

- Global routing of the first revision ends with nine gcell edges one track
  over the router's reserve. Six lie on M6 over the east edge of the lower
  sine macro, where timing repair placed hold buffers of tone banks 6 and
  7's write data in the sine channel's strip, and their wires cross the
  macro. Three lie at the band ends of tone-bank channels, like Release
  1.0.1's one edge. Moving the spare clusters out of the strip left the six
  (run `spares-b`, [runs/spares-1.rst](runs/spares-1.rst)). The second
  revision has none. Detailed routing is clean on both
  ([runs/closing-7.rst](runs/closing-7.rst)).
- Weaknesses listed in [doc/verification.rst](doc/verification.rst) and
  [doc/checks.rst](doc/checks.rst): three mutant survivors argued equivalent,
  and a pending row that names no existing check is found by no check.

## Release history

| Release | Commit | Closing run | What it is | Rebuild |
|---|---|---|---|---|
| 1.0 | c5a2d26 | `closing-1` | first full layout of both revisions; SIGNOFF OPEN, because its limits set the macros' added power to zero | `git checkout c5a2d26 && make signoff` |
| 1.0.1 | bc7fb49 (RTL 77a5668) | `closing-3` | limits leave the macro power to the sign-off; both levels SIGNOFF PASS | `git checkout bc7fb49 && make signoff` |
| 1.1 | 8975666, recorded at b0ed70e | `closing-5` | the overflow interrupt as a functional ECO on 1.0.1's routed layouts (levels `greenockite_eco`, `greenockite_b_eco`); all four levels SIGNOFF PASS | `git checkout b0ed70e && make signoff` |
| 2.1 | 624f872 (RTL 42d1b5f with `eco/rtl.patch`) | `closing-10` (`closing-9` at 2baccce: the same layouts) | `IRQ_SET` and `STATUS.TONE_WAIT` in metal only on 2.0's spare cells (levels `greenockite_eco`, `greenockite_b_eco`); OPEN on the `frozen` item `layer/M1` (tool item) | `git checkout 624f872 && make signoff` |
| 2.0 | a771786 (RTL 42d1b5f) | `closing-8` | full-layer revision: interrupt in the RTL, gated macro clocks, spare cells; both levels SIGNOFF PASS (`closing-7` at b366b18: the same layouts, OPEN under the old die area goal) | `git checkout a771786 && make signoff` |

Each rebuild runs from a clean checkout of its commit with `build/` linked to
an empty folder.

Release 1.1's ECO held the second revision to the specification's
utilization of 56% and reached 56.004%. That figure is a starting
utilization, the one the outline is sized for, and an ECO inside a frozen
outline raises it by its own cells. Its base netlist met it at 55.997%, so
the 56.004% after the ECO is not a miss of the target. Its pending row left
with the ECO levels. The records of the earlier releases are in
[runs/](runs/): `closing-1`, `closing-3`, `closing-5`, `release-1` to
`release-4` and `eco-1`.

## Targets and results

The figures come from the closing run `closing-8` of Release 2.0 (commit
a771786; figures also in `runs/signoff.csv`, written by its `--record`, and
equal to `closing-7`'s).

| Target | Limit | First revision | Second revision | Source |
|---|---|---|---|---|
| group period (`bench_group_cycles`) | at most 2,700 cycles | 1,892 | same RTL | sign-off bench |
| standard cells | about 50,000 | 52,025 synthesized, LANES = 2 | same netlist | sign-off |
| macros | 24 | 24, each on its own clock gate | 24, each on its own clock gate | sign-off, `check-macro-clock` |
| utilization of the scan-inserted netlist | 51% / 56% | 50.95% | 56.00% | project checks |
| outline (goal `die_area_um2`) | 1.4:1, wider than tall; at most 78,216 / 71,209 um2 | core 328.2 x 234.6 um, die 78,216 um2 | core 298.6 x 234.6 um, die 71,209 um2 | sign-off |
| setup, SS, func | no negative slack | +33.3 ps | +40.1 ps | sign-off |
| hold, all corners and modes | no negative slack | +11.4 ps | +11.9 ps | sign-off |
| setup, SS, shift | no negative slack | +261.4 ps | +215.8 ps | sign-off |
| clk insertion delay, SS, macros behind their gates | at most 350 ps | 285.5 ps | 279.0 ps | project checks |
| SLVT share | at most 25% of cells | 7.91% | 10.37% | project checks |
| clock slew at registers, TT | at most 60 ps | 31.2 ps | 34.1 ps | sign-off |
| workload power, without the basis | at most 50 mW | 29.14 mW (macros 10.31 mW) | 29.31 mW (macros 10.31 mW) | sign-off `power` less the basis (goal `workload_power_mw`) |
| power with the specification's basis of 55.5 mW on the macros | estimate | 84.64 mW | 84.81 mW | sign-off `power_mw` |
| static IR drop, Liberty power plus basis | at most 3% per rail | 0.90% (VDD), 0.78% (VSS) | 0.99% (VDD), 0.86% (VSS) | sign-off `ir` |
| DRC, router markers | none | 0, 0 | 0, 0 | sign-off |
| LVS | pass | pass | pass | sign-off |
| mutants | 85% of 30, 70% of 20 | 93.3%, 95% | same RTL | sign-off |
| coverage, lines and branches | 90% | 98.7%, 98.0% | same RTL | sign-off |
| second revision equal to the first | proved | | EQUIVALENT (strict); `frozen` passes | `make revision-equivalence`, sign-off |
| scan shift, reset, pins, views, constraints read back | pass | pass | pass | project checks |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (`--release` too) | SIGNOFF PASS (`--release` too) | sign-off |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | model self-tests, synthesis through global placement with the flow's own checks, equivalence of that netlist with the RTL, the early sign-off of both levels on their placed layouts, the floorplan check, and `signoff run --only lock,design,bench,coverage,mutants` on the release 2.0 RTL and on release 2.1's patched copy |
| `make synth LANES=n` | synthesis and cell count |
| `make place` | both revisions through detailed placement |
| `make final` | both revisions to GDS and hand-off views (`build/LEVEL/views`) |
| `make signoff` | both revisions of release 2.0 from the checkout to GDS and views, release 2.1's ECO on both, the sign-off of all four levels, the equivalence of each pair of revisions and the project checks of both releases (`SIGNOFF_FLAGS=--record` records the figures); it ends PASS, OPEN (each miss listed in `signoff/pending`, exit 0) or FAIL |
| `make eco-final`, `make eco-checks` | release 2.1's ECO levels to GDS and views, and the project checks on them with `check-eco-floorplan` and `check-eco-masks` ([doc/checks.rst](doc/checks.rst)) |
| `make eco-paths`, `make eco-pictures` | slack at every rewired input of both releases, and the maps of the change ([runs/eco-2.rst](runs/eco-2.rst)) |
| `make project-checks` | the project's own checks on both final layouts ([doc/checks.rst](doc/checks.rst)) |
| `make access-duty RELEASE_POWER=FOLDER` | each macro's access duty in the workload and the macro power it gives with gated clocks ([runs/power-1.rst](runs/power-1.rst)) |
| `make doc-pictures`, `make drop-picture` | the layout, floorplan, spare cluster and drop pictures in `doc/images` |
| `make pin-tables`, `make power-tables` | the generated pin and power tables of the integration notes (`BEFORE_SIGNOFF=FOLDER` adds an earlier release's column) |
| `python3 model/make_cases.py` | regenerates `tests/cases`, `tests/cases_1_1` and `tests/cases_2_1` from the reference model |

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The team's synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

## Documents

- [Specification](doc/specification.rst): processing, number formats, units,
  cycle budget, clocks and resets.
- [Interface](doc/interface.rst): ports, streams, registers, the outcome where
  requests meet, resets.
- [Integration notes](doc/integration.rst): floorplan, pins, power grid and
  bump sites, static drop, clocking, port timing, resets, test, power,
  hand-off views; with the pictures of both revisions.
- [Design review](doc/design_review.rst) and [verification](doc/verification.rst).
- [Project checks](doc/checks.rst) and [run records](runs/).
