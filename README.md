# Greenockite-CLI

Greenockite-CLI is the cross-link interference SRS-RSRP measurement engine of
a 5G TDD handset modem. It takes frequency-domain tones of two receive
branches from the FFT, correlates each sounding resource with its Zadoff-Chu
base sequence, transforms the product into a delay profile with a
memory-based radix-4 inverse transform, and reports per slot the power in
each resource's delay window, less the noise floor and averaged over
occasions. It is one flat block in ASAP7 with 24 SRAM macros and about
54,000 standard cells. Release 3.0, the 1,228.8 MHz speed grade (`clk` at
813.8 ps), is laid out and passes every sign-off check but its two die-area
goals; release 2.0 at 1,105.92 MHz is the signed-off release. The block is delivered in two outlines: the
first revision (`greenockite`) and the second (`greenockite_b`), which gives
up an east strip to the channel estimator.

<img src="doc/images/greenockite_floorplan.png" alt="floorplan of the first revision of release 3.0" width="420">

## Targets and results

The figures are those of release 3.0, from its closing run `closing-12`
(commit 6bdfb4a, RTL of 01a692a: the RTL frozen at 47cab60 with the report
unit's corrected record index; figures also in `runs/signoff.csv`, written
by its `--record`), unless a row names another run. Its layouts are byte for
byte those of the earlier closing run `closing-11` (commit e43443d), and so
are its figures. The testbench's `sizes` case has since gained a fourth slot
(commit 001f04a); the closing run `closing-13` at commit 4947ccc
([runs/closing-13.rst](runs/closing-13.rst)) built the same layouts again
with the same figures and verdicts, and its gate-level runs, bench,
coverage and mutants include that slot.

| Target | Limit | First revision | Second revision | Source |
|---|---|---|---|---|
| group period (`bench_group_cycles`) | at most 2,700 cycles | 1,892 | same RTL | sign-off bench |
| standard cells | about 50,000 | 53,589 synthesized, LANES = 2 | same netlist | sign-off |
| macros | 24 | 24, each on its own clock gate | 24, each on its own clock gate | sign-off, `check-macro-clock` |
| outline (goal `die_area_um2`) | 1.4:1, wider than tall; the limits hold release 2.0's 78,216 / 71,209 um2 | core 329.1 x 235.2 um, die 78,612 um2 (pending) | core 299.5 x 235.2 um, die 71,602 um2 (pending) | sign-off |
| utilization of the scan-inserted netlist | 51% / 56% | 50.97% | 56.00% | project checks |
| setup, SS, func (clk 813.8 ps) | no negative slack | +25.5 ps | +37.5 ps | sign-off |
| `report_ready` into the port registers, SS | no negative slack | +47.9 ps | +37.5 ps | sign-off timing |
| hold, all corners and modes | no negative slack | +9.3 ps | +12.2 ps | sign-off |
| setup, SS, shift | no negative slack | +241.9 ps | +223.5 ps | sign-off |
| clk insertion delay, SS, macros behind their gates | at most 350 ps | 279.2 ps | 285.4 ps | project checks |
| SLVT share | at most 25% of cells | 11.48% | 13.11% | project checks |
| workload power, without the basis | at most 50 mW | 32.87 mW | 32.92 mW | sign-off `power` less the basis (goal `workload_power_mw`) |
| static IR drop, Liberty power plus the basis of 61.71 mW | at most 3% per rail | 1.01% (VDD), 0.86% (VSS) | 1.62% (VDD), 1.33% (VSS) | sign-off `ir` |
| DRC, router markers | none | 0, 0 | 0, 0 | sign-off |
| LVS | pass | pass | pass | sign-off |
| gate-level simulation | every run passes | 24 of 24 | 24 of 24 | sign-off `gatesim` |
| mutants | 85% of 30, 70% of 20 | 93.3%, 95% | same RTL | sign-off |
| coverage, lines and branches | 90% | 98.9%, 98.1% | same RTL | sign-off |
| second revision equal to the first | proved | | EQUIVALENT (strict) | `make revision-equivalence` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN on `die_area_um2` alone | SIGNOFF OPEN on `die_area_um2` alone | sign-off |

## Status

Closed:

- Release 2.0 is signed off at commit a771786 (`closing-8`): both levels
  SIGNOFF PASS, the revisions equivalent and every project check passed.
- Release 3.0's second step: the RTL timing changes at 813.8 ps (no cycle
  added; [runs/timing-3-0.rst](runs/timing-3-0.rst)), the RTL freeze at
  commit 47cab60 (`freeze-3-0`: bench 16 of 16, coverage 98.9%/98.1%,
  mutants 28 of 30 and 19 of 20, faults 8 of 8), the outline derived from the
  frozen netlist, both revisions laid out, and the closing run `closing-11`
  ([runs/closing-11.rst](runs/closing-11.rst)) with both levels SIGNOFF OPEN on their `die_area_um2` goals alone, the revisions equivalent and every project check passed.
- The RTL was changed once after `closing-11`, for a failing test: the
  four-state runs of the testbench (`make bench-four-state`) found the last
  word of an 8-record report unknown, from a select below a vector in
  `report_tx`, which the two-state sign-off bench reads as intended; the
  index is now taken in four bits (commit 01a692a). The closing run
  `closing-12` ([runs/closing-12.rst](runs/closing-12.rst)) signed off the
  corrected RTL at commit 6bdfb4a: the same layouts byte for byte, both
  levels SIGNOFF OPEN on their `die_area_um2` goals alone, the revisions
  equivalent, every project check passed; release runs `release-10`:
  both levels SIGNOFF FAIL on `goals` (`die_area_um2`) alone, 29 checks
  passed, `record` 17 of 17.
- The report unit has a unit test of its own, in two and four states, with
  ten mutants that it kills (`make report-test`, `make
  report-test-four-state`), and `make ci` runs it and the testbench's
  four-state runs.
- The design at LANES = 3 is judged at its ports: `make lanes-test`, in
  `make ci`, runs the testbench's twelve runs in four states with three
  lanes, and ten one-line mutants of the code that only three lanes
  elaborate, among them a slot written at `offset[2:0] <= total`, must each
  fail a run; all ten were killed in run `lanes-1`. The `sizes` case holds
  a slot of groups whose tone count is not a multiple of four, the only
  groups of the cases whose last word is partly zero; with it the bench
  passed the sign-off's `lock`, `design`, `bench`, `coverage`, `mutants`
  and `faults` (run `function-sizes`: 16 of 16 bench items, coverage
  98.9%/98.1%, mutants 28 of 30 and 19 of 20, faults 8 of 8), and the
  whole sign-off `closing-13` (commit 4947ccc) gave the same layouts and
  verdicts as `closing-12`, gate-level runs 24 of 24 on each level.
- The interface, the integration notes and the specification state the
  first access and the restart after `rst_n`, the register and window
  rules at the AHB port and the search's unmeasured occasions as the RTL
  behaves, and the shift-mode constraints' comments say what `test_mode`
  does to the reset synchronizers.

Open:

- Both `die_area_um2` goals stand in `signoff/pending`: release 3.0's outline
  (78,612 and 71,602 um2) is larger than release 2.0's, which the limits still
  hold. Release 3.0 is therefore not SIGNOFF PASS; its release runs fail on
  those two goals alone (`release-10` on the corrected RTL, as `release-9`
  before it: both levels SIGNOFF FAIL on `goals` alone, 29 checks passed,
  `record` 17 of 17).
- Release 2.1 (commit 624f872, `closing-10`) is not signed off: every check
  passes but the sign-off's `frozen` item `layer/M1`, a tool item; tried
  again on a rebuild of its commit (run `frozen-retry-2`, sign-off 1.6d),
  it gave the same 74 and 72 changes.
- The testbench is locked. Its `IRQ_SET` sweep against the `UNSUPPORTED`
  event reaches the event's edge only by the phase of the two clocks in each
  slot; a register stage in the search's power sum, tried in this release,
  made it miss (listed in [verification](doc/verification.rst), "Known
  weaknesses").
- At LANES = 3 the `ahb` run of the locked testbench fails its status-timing
  sweep, which ends with two starts of the slot copy that each explain every
  read; it is a listed miss of `make lanes-test`, and the same run with the
  sweep's added slots aimed (a patch on a copy of the testbench) passes.
  Three lanes are run in four states only, outside the sign-off, without
  coverage; one lane is run nowhere.
- Not met: the aim of no failing endpoint at global placement where the fix
  costs no cycles (the power sum, the phase loop and a descrambler path
  still fail there before repair; none fails from detailed placement on).

## Releases

| Release | Commit | Closing run | Verdict |
|---|---|---|---|
| 1.0 | c5a2d26 | `closing-1` | SIGNOFF OPEN (limits set the macros' added power to zero) |
| 1.0.1 | bc7fb49 | `closing-3` | SIGNOFF PASS, both levels |
| 1.1 | 8975666, recorded at b0ed70e | `closing-5` | SIGNOFF PASS, all four levels |
| 2.0 | a771786 | `closing-8` | SIGNOFF PASS, both levels; the release to integrate |
| 2.1 | 624f872 | `closing-10` | SIGNOFF OPEN on a tool item; not signed off |
| 3.0 | 6bdfb4a (RTL 01a692a) | `closing-12` (`closing-11` at e43443d, RTL 47cab60, and `closing-13` at 4947ccc, with the extended `sizes` case, built the same layouts) | SIGNOFF OPEN on the two die-area goals alone; not signed off until the limits take its outline |

Each release is rebuilt with `git checkout COMMIT && make signoff` from a
clean checkout. The [release notes](doc/release_notes.rst) give each
release's content, runs and figures, and why releases 2.0 and 2.1 now fail
the sign-off's `lock` at their own commits.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | model self-tests, the testbench's twelve runs in four states (`make bench-four-state`), the same runs with the design at LANES = 3 with their mutants (`make lanes-test`), the report unit's unit test in two and four states with its ten mutants (`make report-test`, `make report-test-four-state`), synthesis through global placement with the flow's own checks, equivalence of that netlist with the RTL, the early sign-off of both levels on their placed layouts, the floorplan check, and one sign-off run, `signoff run signoff/greenockite.toml --only lock,design,bench,coverage,mutants` |
| `make lanes-test` | the testbench's twelve runs in four states at LANES = 3, the `ahb` run once more with its status-timing sweep aimed, and ten mutants of the three-lane code that must each fail a run ([verification](doc/verification.rst), "Runs at LANES = 3") |
| `make synth LANES=n` | synthesis and cell count |
| `make place` | both revisions through detailed placement |
| `make final` | both revisions to GDS and hand-off views (`build/LEVEL/views`) |
| `make signoff` | both revisions from the checkout to GDS and views, the sign-off of both levels, the equivalence of the two revisions and the project checks (`SIGNOFF_FLAGS=--record` records the figures); it ends PASS, OPEN (each miss listed in `signoff/pending`, exit 0) or FAIL |
| `make project-checks` | the project's own checks on both final layouts ([doc/checks.rst](doc/checks.rst)) |
| `make access-duty RELEASE_POWER=FOLDER` | each macro's access duty in the workload and the macro power it gives with gated clocks ([runs/power-1.rst](runs/power-1.rst)) |
| `make doc-pictures`, `make drop-picture` | the layout, floorplan, spare cluster and drop pictures in `doc/images` |
| `make timing-families` | every failing setup endpoint of both placed revisions, and every one within 100 ps, by start and end register group ([runs/timing-3-0.rst](runs/timing-3-0.rst)) |
| `make macro-gate-enables` | the setup slack at each macro clock gate's enable after the clock tree, both revisions |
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
- [Release notes](doc/release_notes.rst): each release's content, closing
  run, figures and rebuild, and the steps of release 3.0.
- [Design review](doc/design_review.rst) and [verification](doc/verification.rst).
- [Project checks](doc/checks.rst) and [run records](runs/).
