# Greenockite-CLI

Greenockite-CLI is the cross-link interference SRS-RSRP measurement engine of
a 5G TDD handset modem. It takes frequency-domain tones of two receive
branches from the FFT, correlates each sounding resource with its Zadoff-Chu
base sequence, transforms the product into a delay profile with a
memory-based radix-4 inverse transform, and reports per slot the power in
each resource's delay window, less the noise floor and averaged over
occasions. It is one flat block in ASAP7 with 24 SRAM macros and about
52,000 standard cells, built at 1,105.92 MHz in release 2.0, the signed-off
release. Release 3.0, a speed grade at 1,228.8 MHz, is in progress. The
block is delivered in two outlines: the first revision (`greenockite`) and
the second (`greenockite_b`), which gives up an east strip to the channel
estimator.

<img src="doc/images/greenockite_floorplan.png" alt="floorplan of the first revision of release 2.0" width="420">

## Targets and results

The figures are those of release 2.0, from its closing run `closing-8`
(commit a771786; figures also in `runs/signoff.csv`, written by its
`--record`, and equal to `closing-7`'s).

| Target | Limit | First revision | Second revision | Source |
|---|---|---|---|---|
| group period (`bench_group_cycles`) | at most 2,700 cycles | 1,892 | same RTL | sign-off bench |
| standard cells | about 50,000 | 52,025 synthesized, LANES = 2 | same netlist | sign-off |
| macros | 24 | 24, each on its own clock gate | 24, each on its own clock gate | sign-off, `check-macro-clock` |
| outline (goal `die_area_um2`) | 1.4:1, wider than tall; at most 78,216 / 71,209 um2 | core 328.2 x 234.6 um, die 78,216 um2 | core 298.6 x 234.6 um, die 71,209 um2 | sign-off |
| utilization of the scan-inserted netlist | 51% / 56% | 50.95% | 56.00% | project checks |
| setup, SS, func (clk 904.2 ps) | no negative slack | +33.3 ps | +40.1 ps | sign-off |
| hold, all corners and modes | no negative slack | +11.4 ps | +11.9 ps | sign-off |
| setup, SS, shift | no negative slack | +261.4 ps | +215.8 ps | sign-off |
| clk insertion delay, SS, macros behind their gates | at most 350 ps | 285.5 ps | 279.0 ps | project checks |
| SLVT share | at most 25% of cells | 7.91% | 10.37% | project checks |
| workload power, without the basis | at most 50 mW | 29.14 mW (macros 10.31 mW) | 29.31 mW (macros 10.31 mW) | sign-off `power` less the basis (goal `workload_power_mw`) |
| static IR drop, Liberty power plus the basis of 55.5 mW | at most 3% per rail | 0.90% (VDD), 0.78% (VSS) | 0.99% (VDD), 0.86% (VSS) | sign-off `ir` |
| DRC, router markers | none | 0, 0 | 0, 0 | sign-off |
| LVS | pass | pass | pass | sign-off |
| mutants | 85% of 30, 70% of 20 | 93.3%, 95% | same RTL | sign-off |
| coverage, lines and branches | 90% | 98.7%, 98.0% | same RTL | sign-off |
| second revision equal to the first | proved | | EQUIVALENT (strict) | `make revision-equivalence` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (`--release` too) | SIGNOFF PASS (`--release` too) | sign-off |

## Status

Closed:

- Release 2.0 is signed off at commit a771786 (`closing-8`): both levels
  SIGNOFF PASS, the revisions equivalent and every project check passed.
- Release 2.1 (commit 624f872, `closing-10`) is not signed off. Every check
  passes but one tool item, the sign-off's `frozen` item `layer/M1`.
- The first step of release 3.0 has landed. The base RTL and testbench carry
  release 2.1's `IRQ_SET` and `STATUS.TONE_WAIT`, and the limits and
  constraints are those of 1,228.8 MHz (clk 813.8 ps). The testbench places
  its timing sweeps from the two clock periods and passes 16 of 16 at
  813.8 ps, with coverage of 98.7% of lines and 98.0% of branches, mutants
  28 of 30 and 19 of 20 and the eight planted faults caught (sign-off run
  `func-3-0`); it stands as it is for the second step. Two of its cases, a
  read delayed by the slot-start copy and a read that meets a busy
  handshake, cannot occur at 813.8 ps and are reached in a second pass of
  the `ahb` run at 904.2 ps ([verification](doc/verification.rst)).

Open:

- Release 3.0 at 1,228.8 MHz. The RTL timing changes, the RTL freeze, the
  outline, layout and sign-off follow in its second step.
- The die area goals hold release 2.0's outline until release 3.0's outline
  is derived at its RTL freeze. Both stand in `signoff/pending` with the
  first floorplan's 78,420 and 71,418 um2.
- Timing at 813.8 ps fails until then, so `make signoff` at the head is not
  expected to pass. No closing run has been made at the head. The targets
  table comes from commit a771786; the release 3.0 figures come from the
  runs `trial-3-0` (the sources of commit 776469b) and `func-3-0` (those of
  commit 516dc03).

The trial `trial-3-0` ([runs/trial-3-0.rst](runs/trial-3-0.rst))
synthesized and placed the first step's RTL at 813.8 ps: 53,057 cells,
worst setup slack -40.0 ps at global placement and, after repair and
legalization, -151.5 ps (first revision) and -313.9 ps (second), both on the
tone writer's address into the tone-bank macros. It sorts the failing paths
into families and plans each one's RTL fix, at 7 group cycles at most of the
18 that the testbench's bound leaves.

## Releases

| Release | Commit | Closing run | Verdict |
|---|---|---|---|
| 1.0 | c5a2d26 | `closing-1` | SIGNOFF OPEN (limits set the macros' added power to zero) |
| 1.0.1 | bc7fb49 | `closing-3` | SIGNOFF PASS, both levels |
| 1.1 | 8975666, recorded at b0ed70e | `closing-5` | SIGNOFF PASS, all four levels |
| 2.0 | a771786 | `closing-8` | SIGNOFF PASS, both levels; the release to integrate |
| 2.1 | 624f872 | `closing-10` | SIGNOFF OPEN on a tool item; not signed off |
| 3.0 | in progress | none yet | first step landed |

Each release is rebuilt with `git checkout COMMIT && make signoff` from a
clean checkout. The [release notes](doc/release_notes.rst) give each
release's content, runs and figures, and why releases 2.0 and 2.1 now fail
the sign-off's `lock` at their own commits.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | model self-tests, synthesis through global placement with the flow's own checks, equivalence of that netlist with the RTL, the early sign-off of both levels on their placed layouts, the floorplan check, and one sign-off run, `signoff run signoff/greenockite.toml --only lock,design,bench,coverage,mutants` |
| `make synth LANES=n` | synthesis and cell count |
| `make place` | both revisions through detailed placement |
| `make final` | both revisions to GDS and hand-off views (`build/LEVEL/views`) |
| `make signoff` | both revisions from the checkout to GDS and views, the sign-off of both levels, the equivalence of the two revisions and the project checks (`SIGNOFF_FLAGS=--record` records the figures); it ends PASS, OPEN (each miss listed in `signoff/pending`, exit 0) or FAIL |
| `make project-checks` | the project's own checks on both final layouts ([doc/checks.rst](doc/checks.rst)) |
| `make access-duty RELEASE_POWER=FOLDER` | each macro's access duty in the workload and the macro power it gives with gated clocks ([runs/power-1.rst](runs/power-1.rst)) |
| `make doc-pictures`, `make drop-picture` | the layout, floorplan, spare cluster and drop pictures in `doc/images` |
| `make timing-families` | every failing setup endpoint of both placed revisions, and every one within 100 ps, by start and end register group ([runs/trial-3-0.rst](runs/trial-3-0.rst)) |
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
