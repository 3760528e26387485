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

<img src="doc/images/greenockite_floorplan.png" alt="floorplan of the first revision" width="420">

## Release 1.0

Release 1.0 is built from commit c5a2d26, with the RTL frozen at commit
77a5668. Its closing run `closing-1` (one `make signoff` from a fresh clone)
and the release runs (`signoff run --release` on each level) are recorded in
[runs/closing-1.rst](runs/closing-1.rst) and
[runs/release-1.rst](runs/release-1.rst).

| Level | `make signoff` (closing-1) | `signoff run --release` |
|---|---|---|
| `greenockite` | SIGNOFF OPEN: 26 passed; open: power, ir | SIGNOFF FAIL: 27 passed; failed: power, ir |
| `greenockite_b` | SIGNOFF OPEN: 27 passed; open: power, ir | SIGNOFF FAIL: 28 passed; failed: power, ir |

**The design is not signed off.** Every sign-off check but two passes on both
levels, the two revisions are proved equal, and all project checks pass.

Since Release 1.0, the testbench times `STATUS` and `PERF` reads against
the handshake edge by edge (commit 8608e6c), which catches the last mutant
survivor that was a test gap; the remaining three survivors are argued
equivalent in full in the verification document. The closing run
`closing-2` of that commit ([runs/closing-2.rst](runs/closing-2.rst)) gave
the same verdicts, SIGNOFF OPEN on both levels with `power` and `ir` open,
and the same layout figures. The two tool rows were tried again with
sign-off version 1.6d and stopped with the same error.

Closed: the specification and interface, the design review, the reference
model and cases, the RTL of every unit, the testbench (12 runs, all
passing), coverage and mutants above their bars, the constraints of both
modes, the flow from synthesis to GDS and hand-off views for both revisions
(floorplan with row-free pin channels, macros on the M4 tracks, a grid with a
dense part over the resource table), timing in both modes at every corner,
DRC, LVS, the second revision's frozen logic, and the project checks
(scan shift, reset, insertion delay, SLVT share, utilization, pins and LEF
abstracts, timing models, constraints read back, static drop).

Open, with figure and cause (`signoff/pending` holds the sign-off rows):

- `power` and `ir`, both levels: the sign-off stops on the specification's
  macro powers of zero with `power.macro_mw: fakeram_256x128 must be a macro
  of the layout, with a power above zero`, so it neither reports the
  workload power nor judges the drop. These are tool rows. The project's
  stand-in check `make check-ir` gives 1.48% (VDD) and 1.43% (VSS) in the
  first revision and 1.47% and 1.42% in the second, against 3%, at the bump
  sites that the integration notes state as a requirement on the chip's
  power plan.
- Global routing of the first revision ends with one gcell edge a track over
  the router's reserve, at the north-west corner of tone bank 5's macro where
  its pin channel opens into the logic band; the second revision has none.
  Detailed routing is clean on both. Four different attempts (placement
  density, channel width, strap density in the band, soft blockages over the
  channel mouths) moved edges rather than removing this one ([runs/route-1.rst](runs/route-1.rst),
  [runs/closing-2.rst](runs/closing-2.rst)).

## Targets and results

The figures come from the closing run `closing-2`: one `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 8608e6c, which built both
revisions from the RTL of commit 77a5668 (RTL freeze), signed them off and
ran the project checks on the same layouts ([runs/closing-2.rst](runs/closing-2.rst),
figures in `runs/signoff.csv`). Its layout figures equal those of
`closing-1`, the closing run of Release 1.0; the testbench of commit 8608e6c
catches one more mutant.

| Target | Limit | First revision | Second revision | Source |
|---|---|---|---|---|
| group period (`bench_group_cycles`) | at most 2,700 cycles | 1,892 | same RTL | sign-off bench |
| standard cells | about 50,000 | 51,977 synthesized, LANES = 2 | same netlist | sign-off |
| macros | 24 | 24 | 24 | sign-off |
| utilization of the scan-inserted netlist | 51% / 56% | 50.99% | 56.00% | project checks |
| outline | 1.4:1, wider than tall | core 328.1 x 234.4 um, die 78,114 um2 | core 298.8 x 234.4 um, die 71,179 um2 | sign-off goals |
| setup, SS, func | no negative slack | +27.1 ps | +40.7 ps | sign-off |
| hold, all corners and modes | no negative slack | +11.5 ps | +12.0 ps | sign-off |
| setup, SS, shift | no negative slack | +289.5 ps | +174.4 ps | sign-off |
| clk insertion delay, SS | at most 350 ps | 283.8 ps | 263.8 ps | project checks |
| SLVT share | at most 25% of cells | 7.70% | 7.65% | project checks |
| clock slew at registers, TT | at most 60 ps | 33.4 ps | 34.6 ps | sign-off |
| static IR drop | at most 3% per rail | 1.48% (VDD), 1.43% (VSS) | 1.47%, 1.42% | project check `check-ir`, standing in: the sign-off's `ir` does not run (tool row) |
| DRC, router markers | none | 0, 0 | 0, 0 | sign-off |
| LVS | pass | pass | pass | sign-off |
| mutants | 85% of 30, 70% of 20 | 93.3%, 95% | same RTL | sign-off |
| coverage, lines and branches | 90% | 98.7%, 97.8% | same RTL | sign-off |
| second revision equal to the first | proved | | EQUIVALENT (strict); `frozen` passes | `make revision-equivalence`, sign-off |
| hand-off views | checked | timing model, LEF, constraints: pass | pass | project checks |
| sign-off | SIGNOFF PASS | OPEN: power, ir (tool) | OPEN: power, ir (tool) | sign-off |

**The design is not signed off.** Both levels pass every sign-off check but
`power` and `ir`, which stop on the specification's macro powers of zero
(`power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power
above zero`) and stand in `signoff/pending` as tool rows.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | model self-tests, synthesis through global placement with the flow's own checks, equivalence of that netlist with the RTL, the early sign-off of both levels on their placed layouts, the floorplan check, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth LANES=n` | synthesis and cell count |
| `make place` | both revisions through detailed placement |
| `make final` | both revisions to GDS and hand-off views (`build/LEVEL/views`) |
| `make signoff` | every level from the checkout to GDS and views, the sign-off of both levels, the equivalence of the two revisions and the project checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make project-checks` | the project's own checks on the final layouts ([doc/checks.rst](doc/checks.rst)) |
| `make doc-pictures`, `make drop-picture` | the layout, floorplan and drop pictures in `doc/images` |
| `make pin-tables`, `make power-tables` | the generated pin and power tables of the integration notes |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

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
