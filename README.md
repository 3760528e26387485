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

## Release 2.0

Release 2.0 is a full-layer revision. It takes Release 1.1's overflow
interrupt into the RTL, gates each memory macro's clock with a gate of its
own, and adds spare cells for later metal-only changes. The RTL of Release
2.0 is frozen at the commit that brings these changes in: synthesis gives
52,025 standard cells at LANES = 2 (12,641 flip-flops, 135 clock gates) and
24 macros, and the testbench (16 of 16 items), coverage and mutants pass at
their bars on it (`signoff run signoff/greenockite.toml --only
lock,design,bench` and `--only coverage,mutants`, the runs `rtl-2.0`).

## Release 1.0.1

Release 1.0.1 is built from commit bc7fb49, with the RTL frozen at commit
77a5668. Against Release 1.0 it changes only the sign-off limits, which now
leave the macros' added power unset, so that the sign-off judges the
workload power and the static drop itself. Its closing run `closing-3` (one
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone, 13:43 to 14:39) is
recorded in [runs/closing-3.rst](runs/closing-3.rst), the release runs and
further DRC draws in [runs/release-2.rst](runs/release-2.rst).

| Level | `make signoff` (closing-3) | `signoff run --release` |
|---|---|---|
| `greenockite` | SIGNOFF PASS: 28 passed | SIGNOFF PASS: 29 passed |
| `greenockite_b` | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 30 passed |

**Both levels of Release 1.0.1 are signed off**, in `closing-3` and under
the release bars, the two revisions are proved equal (EQUIVALENT, strict),
and all project checks pass. `signoff/pending` holds no row of Release
1.0.1 (its one row is of Release 1.1, below). Two further DRC
draws on each level (`--seed 2` and `--seed 3`) found no marker outside the
stock rules.

Closed: the specification and interface, the design review, the reference
model and cases, the RTL of every unit, the testbench (12 runs, all
passing), coverage and mutants above their bars, the constraints of both
modes, the flow from synthesis to GDS and hand-off views for both revisions,
timing in both modes at every corner, DRC, LVS, the workload power and the
static drop, the second revision's frozen logic, and the project checks
(scan shift, reset, insertion delay, SLVT share, utilization, pins and LEF
abstracts, timing models, constraints read back).

Open, with figure and cause:

- Global routing of the first revision ends with one gcell edge a track over
  the router's reserve, at the north-west corner of tone bank 5's macro where
  its pin channel opens into the logic band; the second revision has none.
  Detailed routing is clean on both, and the sign-off does not judge global
  routing. Four different attempts (placement density, channel width, strap
  density in the band, soft blockages over the channel mouths) moved edges
  rather than removing this one ([runs/route-1.rst](runs/route-1.rst),
  [runs/closing-2.rst](runs/closing-2.rst)).

Release 1.0 (commit c5a2d26, [runs/closing-1.rst](runs/closing-1.rst),
[runs/release-1.rst](runs/release-1.rst)) stood at SIGNOFF OPEN, because
the earlier limits set the macros' added power to zero, which the sign-off
takes only above zero, so `power` and `ir` stopped before they judged
anything. Its records keep their text with a line that gives this cause.

## Release 1.1

Release 1.1 adds the table-overflow interrupt: `IRQ` bit 2 (OVERFLOW) is set
for each slot whose copy finds more than 8 active table entries, enabled by
`IRQ_EN` bit 2 ([doc/interface.rst](doc/interface.rst)). The layouts of
Release 1.0.1 are taken as frozen, so the change is a functional ECO on each
revision's routed database: the levels `greenockite_eco` and
`greenockite_b_eco`, which are the ones to integrate. The RTL and testbench
changes are patches in `eco/`, applied to a copy, so `make` still rebuilds
Release 1.0.1 unchanged. The ECO adds 43 cells (7 scan flip-flops, 36 gates)
and removes 2 in each revision, with no other cell moved
([runs/eco-1.rst](runs/eco-1.rst)).

Its closing run `closing-5` (one `make signoff SIGNOFF_FLAGS=--record`
from a fresh clone of commit 8975666, 19:10 to 20:48) rebuilt all four
levels and signed them off, proved both revision pairs equal and ran the
project checks on both releases' layouts
([runs/closing-5.rst](runs/closing-5.rst)). It ended `make signoff: OPEN:
eco-checks`, with the one missed item below listed in `signoff/pending`. Its
layouts equal those of the earlier closing run `closing-4` (commit b20ff4c,
[runs/closing-4.rst](runs/closing-4.rst)) byte for byte. The release runs of
the ECO levels are in [runs/release-4.rst](runs/release-4.rst) (from
`closing-5`) and [runs/release-3.rst](runs/release-3.rst) (from
`closing-4`).

| Level | `make signoff` (closing-5) | `signoff run --release` (release-4) |
|---|---|---|
| `greenockite` | SIGNOFF PASS: 28 passed | (Release 1.0.1) |
| `greenockite_b` | SIGNOFF PASS: 29 passed | (Release 1.0.1) |
| `greenockite_eco` | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 30 passed |
| `greenockite_b_eco` | SIGNOFF PASS: 29 passed | SIGNOFF PASS: 30 passed |

Both ECO levels are signed off, in `closing-5` and under the release bars,
and the two ECO netlists are proved equal (EQUIVALENT, strict). The ECO
keeps every Release 1.0.1 cell in place (`frozen`), adds 43 cells and
reroutes 117 and 110 nets, within the bounds of its goals, and keeps setup
within 10 ps of Release 1.0.1 (+29.0 and +40.4 ps), hold positive (+11.4
and +12.0 ps) and the drop at 1.46% at most.

**Release 1.1 misses one project target, which is not signed off.** The
project checks on the ECO layouts pass except utilization in the second
revision, 56.004% against the specification's 56%: the frozen outline leaves
2.33 um2 below the target, and the seven new scan flip-flops alone take
2.55 um2, so no patch of this change fits
([runs/eco-1.rst](runs/eco-1.rst), three patches). The miss is listed in
`signoff/pending` as `eco-checks:utilization:greenockite_b` with its figure
and cause, so the ECO project checks end OPEN on it
([doc/checks.rst](doc/checks.rst), "Open items"). Meeting it needs a larger
outline for the second revision, which the frozen layout does not allow. The
first revision's remaining global-routing edge of Release 1.0.1 stays as it
was.

## Targets and results

The figures come from the closing run `closing-3` of Release 1.0.1: one
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit bc7fb49,
which built both revisions from the RTL of commit 77a5668 (RTL freeze),
signed them off and ran the project checks on the same layouts
([runs/closing-3.rst](runs/closing-3.rst), figures in `runs/signoff.csv`).
Its layouts equal those of `closing-2` byte for byte, and the closing runs
`closing-4` and `closing-5` of Release 1.1 rebuilt them equal again and
repeated these figures.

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
| workload power | estimate | 100.04 mW (macros 78.86 mW) | 100.35 mW (macros 78.99 mW) | sign-off `power` |
| static IR drop | at most 3% per rail | 1.45% (VDD), 1.46% (VSS) | 1.45%, 1.42% | sign-off `ir` |
| DRC, router markers | none | 0, 0 | 0, 0 | sign-off |
| LVS | pass | pass | pass | sign-off |
| mutants | 85% of 30, 70% of 20 | 93.3%, 95% | same RTL | sign-off |
| coverage, lines and branches | 90% | 98.7%, 97.8% | same RTL | sign-off |
| second revision equal to the first | proved | | EQUIVALENT (strict); `frozen` passes | `make revision-equivalence`, sign-off |
| hand-off views | checked | timing model, LEF, constraints: pass | pass | project checks |
| sign-off | SIGNOFF PASS | PASS | PASS | sign-off |

Release 1.1, from the closing run `closing-5` (the same figures as
`closing-4`) and the project checks on the ECO layouts (same columns; every other row of the table above holds for the
ECO levels with the figures of their revision):

| Target | Limit | `greenockite_eco` | `greenockite_b_eco` | Source |
|---|---|---|---|---|
| setup, SS, func | no negative slack, at most 10 ps lost | +29.0 ps | +40.4 ps | sign-off |
| hold, all corners and modes | no negative slack | +11.4 ps | +12.0 ps | sign-off |
| setup, SS, shift | no negative slack | +288.0 ps | +173.9 ps | sign-off |
| static IR drop | at most 3% per rail | 1.45% (VDD), 1.46% (VSS) | 1.45%, 1.42% | sign-off `ir` |
| workload power | estimate | 100.05 mW | 100.36 mW | sign-off `power` |
| clk insertion delay, SS | at most 350 ps | 283.8 ps | 263.8 ps | project checks |
| SLVT share | at most 25% of cells | 7.70% | 7.64% | project checks |
| utilization of the scan-inserted netlist | 51% / 56% | 50.999% | **56.004%, missed** (open in `signoff/pending`) | project checks |
| cells added, nets rerouted | at most 57, 170 | 43, 117 | 43, 110 | sign-off goals |
| start cells moved, removed | none moved; removed ones listed | 0, 2 (listed) | 0, 2 (listed) | sign-off `frozen` |
| mutants, coverage | 85%, 70%; 90% | 93.3%, 95%; 98.7%, 98.0% | same RTL | sign-off |
| ECO netlists equal | proved | | EQUIVALENT (strict) | `make revision-equivalence-eco` |
| sign-off | SIGNOFF PASS | PASS | PASS | sign-off |

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | model self-tests, synthesis through global placement with the flow's own checks, equivalence of that netlist with the RTL, the early sign-off of both levels on their placed layouts, the floorplan check, `signoff run --only lock,design,bench,coverage,mutants`, and the release 1.1 testbench on its patched RTL (`signoff run signoff/greenockite_eco.toml --only lock,design,bench`) |
| `make synth LANES=n` | synthesis and cell count |
| `make place` | both revisions through detailed placement |
| `make final` | both revisions to GDS and hand-off views (`build/LEVEL/views`) |
| `make eco-source`, `make eco-final` | release 1.1: the patched RTL and testbench in `build/eco/src`, and both ECO levels from the release 1.0.1 layouts to GDS and views (`build/LEVEL_eco/views`) |
| `make signoff` | every level from the checkout to GDS and views, the sign-off of all four levels (both revisions of release 1.0.1 and their ECO levels), the equivalence of both revision pairs and the project checks on both releases' layouts (`SIGNOFF_FLAGS=--record` records the figures); it ends PASS, OPEN (each miss listed in `signoff/pending`, exit 0) or FAIL |
| `make project-checks`, `make eco-checks` | the project's own checks on the final layouts of release 1.0.1 and of the ECO levels ([doc/checks.rst](doc/checks.rst)) |
| `make doc-pictures`, `make drop-picture` | the layout, floorplan and drop pictures in `doc/images` |
| `make pin-tables`, `make power-tables` | the generated pin and power tables of the integration notes |
| `python3 model/make_cases.py` | regenerates `tests/cases` and `tests/cases_1_1` from the reference model |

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
