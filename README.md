# Greenockite-CLI

Greenockite-CLI is the cross-link interference SRS-RSRP measurement engine of
a 5G TDD handset modem. It takes frequency-domain tones of two receive
branches from the FFT, correlates each sounding resource with its Zadoff-Chu
base sequence, transforms the product into a delay profile with a
memory-based radix-4 inverse transform, and reports per slot the power in
each resource's delay window, less the noise floor and averaged over
occasions. It is one flat block in ASAP7 at 1,105.92 MHz with 24 SRAM macros
and about 51,000 standard cells, delivered in two outlines: the first
revision (`greenockite`) and the second (`greenockite_b`), which gives up an
east strip to the channel estimator.

![routed first revision](doc/images/greenockite_final.png)

## Targets and results

The layout figures come from the whole sign-off runs `signoff-3` of both
revisions, which were recorded in `runs/signoff.csv` (run table
`runs/runs.csv`, records in `runs/`), and from the project checks `checks-4`
on the same layouts ([doc/checks.rst](doc/checks.rst)). Their layouts were built from the RTL
of commit 77a5668 with the flow of commit 8585d0f. Other rows name their
run.

| Target | Limit | First revision | Second revision | Run |
|---|---|---|---|---|
| group period (`bench_group_cycles`) | at most 2,700 cycles | 1,892 | same RTL | sign-off bench |
| standard cells | about 50,000 | 51,977 synthesized, LANES = 2 | same netlist | signoff-3 |
| macros | 24 | 24 | 24 | synthesis |
| utilization of the scan-inserted netlist | 51% / 56% | 50.99% | 56.00% | checks-4 |
| outline | 1.4:1, wider than tall | core 328.1 x 234.4 um, die 78,114 um2 | core 298.8 x 234.4 um, die 71,179 um2 | signoff-3 |
| setup, SS, func | no negative slack | +28.6 ps | +36.5 ps | signoff-3 |
| hold, all corners | no negative slack | +12.3 ps | +12.0 ps | signoff-3 |
| setup, SS, shift | no negative slack | +211 ps | +273 ps | signoff-3 |
| clk insertion delay, SS | at most 350 ps | 284 ps | 263 ps | checks-4 |
| SLVT share | at most 25% of cells | 9.8% | 8.3% | checks-4 |
| clock slew at registers, TT | at most 60 ps | 34.0 ps | 33.6 ps | signoff-3 |
| static IR drop | at most 3% per rail | 4.44% (VSS), 3.67% (VDD) | 4.55%, 3.76% | signoff-3, open |
| DRC, router markers | none | 0, 0 | 0, 0 | signoff-3 |
| mutants | 85% of 30, 70% of 20 | 86.7%, 85% | same RTL | signoff-3 |
| coverage, lines and branches | 90% | 98.7%, 97.8% | same RTL | signoff-3 |
| second revision equal to the first | proved | | EQUIVALENT, register by register | make revision-equivalence |
| sign-off | SIGNOFF PASS | OPEN: ir | OPEN: frozen, ir | signoff-3 |

The design is not signed off. The open items stand in `signoff/pending`.

## What is closed and what is open

RTL freeze was declared at commit 77a5668; an RTL change after it needs a
reason from a report, a review or a failing test, named in its commit.

Closed: the specification, the interface, the design review table, the
reference model and its cases, the RTL of every unit, the self-checking
testbench (twelve runs, all passing), coverage and mutants, the constraints
of both modes, the flow from synthesis to GDS and hand-off views for both
revisions, scan stitched and shifted through every chain, and the project's
own checks (scan shift, unknown control outputs after reset, insertion
delay, SLVT share, utilization, clock-path slew, pins between revisions).

Open:

- the static IR drop of both revisions, 4.4% to 4.5% against 3%, highest at
  the resource table macro at the north-east end of the north row. The
  sign-off adds the locked macro powers to each macro's own Liberty power,
  so a 256x128 macro counts about 5.7 mW where the specification assumes
  2.5 mW; with the specification's figures a scratch re-solve of the worst
  rail gave 1.74%. The grid's M6 and M7 layers carry most of the drop;
- global routing leaves 3 (first revision) and 4 (second) gcell edges one
  track over the router's reserve at macro pin edges; detailed routing
  finishes with no violation;
- `make signoff` exists (both revisions to GDS, both sign-offs, the
  equivalence of the revisions, the project checks) but has not been run as
  one command from a clean checkout; its parts were run one by one;
- the second revision's `[frozen]` logic comparison with the first revision,
  because timing repair of the second revision changes more than sizes and
  buffers; the two final netlists are proved equal by the equivalence
  checker, so the function is the same.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | model self-tests, synthesis through global placement with the flow's own checks, equivalence of that netlist with the RTL, the early sign-off of both levels on their placed layouts, the floorplan check, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth LANES=n` | synthesis and cell count |
| `make place` | both revisions through detailed placement |
| `make final` | both revisions to GDS and hand-off views (`build/LEVEL/views`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command, the equivalence of the two revisions and the project's own checks |
| `make project-checks` | the project's own checks on the final layouts ([doc/checks.rst](doc/checks.rst)) |
| `make doc-pictures` | the pictures of both final layouts in `doc/images` |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

The project needs the installed `signoff` command (the sign-off), Verilator,
OpenROAD, KLayout with its Python module, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The team's synthesis,
layout, simulation and equivalence tools and their versions are listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

The second revision, with the east strip given up:

![routed second revision](doc/images/greenockite_b_final.png)

## Documents

- [Specification](doc/specification.rst): processing, number formats, units,
  cycle budget, clocks and resets.
- [Interface](doc/interface.rst): ports, streams, registers, the outcome where
  requests meet, resets.
- [Integration notes](doc/integration.rst): floorplan, pins, power grid,
  clocking, port timing, test, hand-off.
- [Design review](doc/design_review.rst) and [verification](doc/verification.rst).
- [Run records](runs/).
