Project checks
==============

The sign-off command leaves a few targets of ``greenockite`` unmeasured. The
project checks measure them on the final files of both revisions:
``build/greenockite`` for the first and ``build/greenockite_b`` for the
second. ``make project-checks`` runs all of them, one make target each, and
``make signoff`` is meant to call it once the sign-off runs are done. The
checks rebuild nothing. A file that is missing or can't be read fails its
check, so the flow must have written the final files first.

Each check prints one line per item, starting with PASS or FAIL, and ends
with a line that names the check and gives PASS or FAIL. It exits non-zero
on FAIL. Scratch files and logs go to ``build/h_checks``.

========================= ======================= ==================================== ==========================================
Target                    Check                   Limit                                Reads
========================= ======================= ==================================== ==========================================
``check-scan-shift``      scan shift              every chain shifts a pattern         ``final.v``, ``scan_chains.txt`` of the
                                                  through, upright or inverted as      first revision, the kit's cell models,
                                                  traced                               ``models/``
``check-reset-x``         control outputs after   no unknown value after both resets   RTL, ``final.v``, cell and macro models
                          reset                   at their minimum length
``check-clock-insertion`` clk insertion delay     at most 350 ps to every sink, each   ``final.def``, ``final_CORNER.spef``,
                                                  corner                               ``constraints/func.sdc``, Liberty
``check-slvt``            SLVT share              at most 25% of the standard cells    ``final.v``
``check-utilization``     utilization             51% (first), 56% (second), within    ``scan.v`` of the first revision,
                                                  the outline's rounding               ``outline.json``, ``final.def``
``check-clock-slew``      clock-path slew         the constraints' own limit, if any   ``constraints/*.sdc`` and what they
                                                                                       source; clock reports where a limit is set
``check-pins``            pins between revisions  equal north, south and west pins,    both ``final.def``
                                                  equal east order
========================= ======================= ==================================== ==========================================

The limits are those of the specification and the interface specification.
The second revision has no scan stitch of its own: it is built from the
first revision's scan-inserted netlist, so its chains are compared with the
first revision's ``scan_chains.txt`` and its utilization is taken from the
same ``scan.v``.

Scan shift
----------

``scripts/check_scan_shift.py`` traces each chain in the final netlist from
``scan_in[i]`` through buffers, inverters and scan flip-flops to
``scan_out[i]``. It counts the flip-flops and the inversions (every flip-flop
inverts, because the kit's scan flip-flop has only ``QN``), finds the clock
port of each flip-flop, and compares length, clock and end registers with
``scan_chains.txt``. A fork, a second visit, a chain that ends elsewhere, a
register of the other clock and a scan flip-flop in no chain fail.

``tb/scan_shift_tb.sv`` then shifts the final netlist in the simulator, in
four states and zero delay, with ``scan_en`` and ``test_mode`` at 1 and the
kit's RVT cell models. LVT and SLVT cells are simulated through generated
modules around the RVT models, because the kit models only RVT. Chains 0 to 6
are shifted on ``clk`` with ``hclk`` stopped, then chain 7 on ``hclk`` with
``clk`` stopped, at 10 ns. A random pattern of the chain's length plus 256
bits is shifted in, and every bit that leaves ``scan_out`` after the chain
has filled must equal the bit sent one chain length earlier, inverted where
the chain holds an odd number of inversions. An unknown bit fails.

The simulation has no delays, so it checks stitching, order, polarity and
clock, not shift timing, which the sign-off command times in shift mode.

Control outputs after reset
---------------------------

``tb/reset_xcheck_tb.sv`` holds every input idle and known, with ``scan_en``
and ``test_mode`` at 0, asserts both resets from the start and releases them
together after 40 ns (16 cycles of ``hclk``, the minimum length in
functional mode). From the release it samples each control output at every
falling edge of its own clock for 500 ns: ``tone_ready``, ``report_valid``
and ``report_last`` on ``clk``, and ``ahb_hreadyout``, ``ahb_hresp`` and
``irq`` on ``hclk``. The run is four-state, so every register starts unknown.
It runs on the RTL and on each final netlist. ``scripts/check_reset_x.py``
fails any of these outputs with an unknown sample. ``scan_out`` is sampled
and printed but not judged: once the chains are stitched it carries the last
register of each chain, a data register without reset, so in functional mode
it is unknown until the logic loads that register.

clk insertion delay
-------------------

``flow/check_clock_insertion.tcl`` reads one final layout with its
parasitics at one corner in OpenROAD, with the functional constraints and
propagated clocks. The derates of the constraints apply, so the figures are
5% pessimistic. A sink is the clock pin of a flip-flop or a macro; clock gates
belong to the tree. For every ``clk`` sink it takes the latest and the
earliest arrival of the rising edge. The report gives the largest late
arrival with its sink, the smallest early arrival, and the mean late
arrival. ``scripts/check_clock_insertion.py`` fails a corner whose largest
arrival is over 350 ps, and any register that neither clock reaches. The
three corners run side by side, one session each.

The flow extracts every corner with the kit's one set of rules, so the three
parasitics files are equal and the corners differ only in their Liberty.

SLVT share
----------

``scripts/check_slvt_share.py`` counts the standard cells of each final
netlist by threshold flavour and fails a share of SLVT cells over 25%. The
final netlist holds no tap, filler or decap cells, and the macros are not
counted.

Utilization
-----------

``scripts/check_utilization.py`` takes the cell area of the scan-inserted
netlist and the macro area from the LEF sizes, and the core from the rows of
each final layout, which must equal the core in ``outline.json``. The outline
rounds the core width up to whole sites and, in the first revision, the
height up to whole rows, so the utilization may fall short of its target by
that rounding and never exceed it. The check fails outside that band.

Clock-path slew
---------------

``scripts/check_clock_slew.py`` reads every file in ``constraints/`` and the
files they source for ``set_max_transition`` on clock paths (on clocks, or on
the design without ``-data_path``). Where there is none it passes with that
note. Where there is one, the clock reports of that mode are made as for the
insertion delay, and the largest slew on any pin of the clock network
(tree cells and sinks) at each corner is held to the limit.

Pins between revisions
----------------------

``scripts/check_pins.py`` runs the pin comparison of the floorplan check
(``scripts/check_floorplan.py``) on the two final layouts: every pin on its
edge, north, south and west pins at equal layer and coordinates, east pins in
equal order. Both layouts must have the same pins.

Results
-------

Run ``checks-2`` read the final files whose ``final.def`` has the SHA-256
prefix ``bc799499ffeb`` (first revision) and ``ab4f4c07e16b`` (second), with
the scan-inserted netlist and ``scan_chains.txt`` of the same flow run.

========================= ========== ===========================================================
Check                     Result     Figures
========================= ========== ===========================================================
scan shift                PASS       8 chains in each revision, 7 x 1,757 flip-flops on ``clk``
                                     and 329 on ``hclk``, 12,628 in all, none left out; every bit
                                     after the fill correct (257 per chain)
control outputs after     FAIL       RTL: all 14 outputs known. Both netlists: ``scan_out[0]`` to
reset                                ``scan_out[7]`` unknown in every sample; the other 6 known
                                     (``scan_out`` was judged in this run)
clk insertion delay       PASS       see below
SLVT share                PASS       10.14% (6,009 of 59,256) and 8.60% (5,055 of 58,773)
utilization               PASS       50.992% (band 50.933 to 51%) and 55.997% (band 55.990 to
                                     56%), from 8,945.9 um2 of cells and 30,264.4 um2 of macros
clock-path slew           PASS       no limit in ``func.sdc`` or ``shift.sdc``
pins                      PASS       237 signal pins each; 53 east pins in equal order
========================= ========== ===========================================================

clk insertion delay of run ``checks-2``, in ps, over 12,325 sinks (12,301
flip-flops, 24 macros):

=========== ======== ===== ===== ===== =========================================
Revision    Corner   Max   Min   Mean  Latest sink
=========== ======== ===== ===== ===== =========================================
first       slow     284.4 192.9 251.0 ``u_search.noise_block[28]$_DFFE_PP_/CLK``
first       typical  214.8 148.7 190.0 ``u_search.noise_block[28]$_DFFE_PP_/CLK``
first       fast     178.4 124.9 158.0 ``u_search.noise_block[28]$_DFFE_PP_/CLK``
second      slow     262.5 182.2 253.0 ``u_search.profile_word[17]$_DFF_P_/CLK``
second      typical  199.7 137.8 191.2 ``u_search.profile_word[17]$_DFF_P_/CLK``
second      fast     167.2 114.8 158.6 ``u_cdc.return_data[4]$_DFFE_PP_/CLK``
=========== ======== ===== ===== ===== =========================================

In run ``checks-2`` the reset check also judged ``scan_out``, and failed
there. Every chain ends on a data
register that has no reset (chain 0 on ``u_tone_writer.g_write[0].word[5]``,
chain 7 on ``u_cdc.held_addr[4]``), so in functional mode each ``scan_out``
carries that register's undefined value until the logic loads it. In the
earlier run ``checks-1`` (``final.def`` prefixes ``595cb696868e`` and
``852a71762bf5``) chain 7 ended on the reset register
``unsupported_toggle_seen`` and only ``scan_out[0]`` to ``scan_out[6]``
failed; every other check passed there too. ``scan_out`` is not a control
output, so the check now leaves it out. Run ``checks-3`` on the same files
then passed the reset check with every control output known, 21 items.

Run ``checks-4`` read the layouts of the recorded sign-off ``signoff-3``
(``final.def`` prefixes ``6ad0dbe9e4a1`` and ``17487e07f9a8``) and passed
every check: 8 chains shifted in each revision, every control output known
after reset, clk insertion at most 284.4 ps (first) and 262.5 ps (second)
at the slow corner, SLVT 9.84% (6,009 of 61,075) and 8.32% (5,055 of
60,725), utilization 50.992% and 55.997%, and equal pins.

Faults seen
-----------

Each check was run once on a damaged copy of the ``checks-1`` files, kept
outside the repository, and failed:

========================= ===================================================================
Check                     Damaged input and result
========================= ===================================================================
scan shift                one flip-flop of chain 3 with its scan enable tied low: 257
                          unknown bits at ``scan_out[3]``
control outputs after     the ``irq`` output buffer's input left open: ``irq`` unknown in
reset                     all 200 samples
clk insertion delay       the clock tree's wire resistance at the slow corner times 20:
                          992.8 ps
SLVT share                every AO and OA cell taken in SLVT: 38.14%
utilization               1,000 full adders added to the scan-inserted netlist: 51.229% and
                          56.291%
clock-path slew           a limit of 45 ps on both clocks in the functional constraints:
                          53.4 ps on ``clk`` at the slow corner
pins                      one north pin moved by 0.144 um and two east pins swapped in the
                          second revision: ``ahb_haddr[0] moved; east pins change order``
========================= ===================================================================

A missing final netlist, layout or scan-inserted netlist failed every check
that reads it.
