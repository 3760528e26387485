Timing at 813.8 ps fixed in the RTL
===================================

Run ``timing-3-0`` took release 3.0's RTL from the trial (``trial-3-0``,
sources of commit 776469b) to its RTL freeze (commit 47cab60), family by
family, with ``clk`` at 813.8 ps. Each step ran ``make place`` and ``make
timing-families`` (every failing setup endpoint of global placement,
``3_3_global_place``, before any repair, and of detailed placement,
``3_place``, after repair and legalization, and every endpoint within 100
ps, grouped by start and end register group; slow corner, ideal clocks,
placement parasitics, scan flip-flops, clock gates, 5% late derate, 10% on
the macros and 27 ps of setup uncertainty). The last step also ran ``make
cts``, ``make macro-gate-enables`` and ``make final`` on the same build. The
figures below are those of the frozen RTL unless a step is named.

Global placement is not repeatable to a few picoseconds across RTL or
floorplan changes: between the steps below a family that no change touched
moved by up to 57 ps (the Zadoff-Chu phase loop of the second revision went
from -28.7 ps to +28.4 ps, the twiddle family of the first revision from
-2.0 ps to -37.8 ps). A family's figure at global placement is therefore
read against that spread; detailed placement, after repair, is the stable
figure.

Families before and after
-------------------------

"GP" is global placement, "DP" detailed placement; a count is the number of
failing endpoints, or of endpoints within 100 ps where the slack is
positive. First revision (``greenockite``) and second (``greenockite_b``).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Family
     - Trial (``trial-3-0``)
     - Frozen RTL (``timing-3-0``)
     - Fix and cost
   * - 1. Tone writer's ``wr_half`` and ``wr_addr`` into the address pins
       of the tone-bank macros
     - DP -151.5 ps (15 + 10 failing), second revision -313.9 ps (20)
     - no failing endpoint and none within 100 ps at GP or DP on either
       revision; the read address ``rd_addr`` into the same pins is at
       +71.0 and +86.7 ps at GP
     - A copy of the write enable, half select and address for each of the
       16 banks, loaded in the same cycle from the same sources (160
       flip-flops, kept apart by synthesis, which joins no equal
       registers); 0 cycles. The flow's part is below.
   * - 2. Transform read select ``read_second`` into ``read_data``
     - DP -20.3 ps (8)
     - not within 100 ps at GP or DP
     - One copy of the select for each 32-bit quarter of the read register;
       0 cycles.
   * - 3. Search: tap-power squares into the power sum
     - GP -20.7 ps (10), second revision -45.5 ps (10); DP +50.1 ps
     - GP -32.5 ps (5 failing), second revision -24.9 ps (2); DP +47.2 ps,
       second revision +31.1 ps
     - A tap's power is one sum of four words (for its real and its
       imaginary part, the two byte squares side by side in one word and
       the shifted cross term in another), so that one carry chain takes
       the place of two; 0 cycles, no register. The comment in the RTL
       calls each part a tap. See "The register
       stage that was not kept" below.
   * - 4. Zadoff-Chu phase recursion (``u_phase``)
     - GP +10.4 ps, second revision -28.7 ps (12); DP +39.0 ps
     - GP -5.7 ps (1, ``partial`` into ``phase``), second revision +28.4 ps;
       DP +57.4 ps and +35.7 ps
     - Not changed. The family moved from -28.7 to +28.4 ps on the second
       revision with no change to it, and its one failing endpoint on the
       first revision lies inside that spread and closes at repair with 57
       ps; the carry-save loop with a resolving adder costs a cycle of
       setup for no path that the later stages show at risk.
   * - 5a. Sequencer ``ds_m0`` into ``ds_first_tone``
     - GP -40.0 ps (5), second revision -39.8 ps (5)
     - gone; its successor, the load into ``first_tone_sum``, is at +46.3
       ps (GP, second revision) and +72.2 ps (DP)
     - The second half's first tone is summed while the group's fields
       load, from the set's registers, and taken in the next cycle, in
       which the sum was formed before; 0 cycles.
   * - 5b. Sequencer ``group_gap`` counter
     - GP -34.0 ps (16)
     - gone; ``group_gap`` into ``group_longest`` at +47.0 ps (GP, second
       revision)
     - The saturation flag is set one count ahead, as the count steps to
       16'hffff; 0 cycles.
   * - 6. ``report_ready`` into the report port registers
     - DP +57.2 ps (14 within 100 ps); release 2.0's routed layout used
       393.9 ps of the budget
     - GP +84.3 ps (9 within 100 ps), second revision beyond 100 ps; DP
       +116.1 and +118.9 ps. The path from the pin to a register input
       takes 230.0 ps at GP and 197.7 ps at DP, of the 336.8 ps less setup
       that the port budget leaves (ideal clocks)
     - ``report_tx`` keeps two prepared entries, the two words that follow
       the one on offer, and advances them one cycle after an acceptance
       from a registered copy of it; ``report_ready`` selects, at each of
       the 34 port registers, between holding and the prepared word. The
       34 registers stand beside their east pins (fixed by the floorplan,
       each with room for a larger scan flip-flop), and the ready input
       feeds them through a buffer tree of its own. 0 cycles.
   * - 7. Twiddle word into the multiplier registers; transpose into the
       butterfly
     - GP -2.0 ps (39 within 100 ps) and -10.1 ps (7); DP +22.1 ps and
       +89.4 ps
     - twiddle: GP -37.8 ps (38 failing over four end groups), second
       revision -15.6 ps (5); DP +33.5 ps and +23.1 ps;
       transpose: GP +39.6 ps, not within 100 ps at DP
     - Not taken (5 cycles each). Both families pass at detailed placement,
       after the clock tree and after routing on both revisions (below);
       the twiddle family fails only before repair, within the spread of
       global placement.
   * - 8. Macro clock-gate enables
     - DP +157.8 ps (ideal clocks)
     - after the clock tree, propagated clocks: worst +126.1 ps (tone bank
       8) on the first revision and +95.7 ps (tone bank 9) on the second;
       each gate's slack is in
       ``build/LEVEL/4_cts.enables.txt`` (``make macro-gate-enables``)
     - Not changed.
   * - Descrambler ``tone_3`` into the products
     - GP -0.5 ps (8), second revision -6.3 ps (12)
     - GP +10.9 ps, second revision -4.6 ps (1); DP +65.0 and +42.9 ps
     - Not changed; within the spread of global placement.

Stages, worst setup slack at the slow corner (``timing-3-0``):

=============================== ================ ================
Stage                           First revision   Second revision
=============================== ================ ================
global placement (ideal clocks) -37.8 ps (44)    -24.9 ps (8)
detailed placement              +30.7 ps         +23.1 ps
clock tree (after its repair)   +3.4 ps          +15.0 ps
global route                    +19.3 ps         +23.3 ps
detailed route                  +18.5 ps         +28.6 ps
final (after the ECO stage)     +18.5 ps         +28.6 ps
=============================== ================ ================

Hold after the ECO stage: +28.6/+19.4/+10.7 ps (slow, typical, fast) and
+30.7/+19.1/+12.3 ps. These are the flow's own figures; the sign-off's are
in the closing run's record.

Both revisions meet the freeze's bar of -41 ps (5% of the period) at
global placement, and no endpoint fails from detailed placement on. The
aim of no failing endpoint at global placement where the fix costs no
cycles is not met: the power family keeps 5 and 2 endpoints there after its
fix, the phase loop one on the first revision and the descrambler's
``tone_3`` one on the second.

Flow: repair buffers and legalization
-------------------------------------

The trial's tone-bank paths failed because repair built its buffer trees
from global placement's locations, and global placement leaves cells over
the macros and in the pin channels, which hold no rows. Two changes (commit
0c3cd49):

- The floorplan puts a placement blockage over every part of the core that
  holds no row (26 blockages: the macro rows, their halos and the pin
  channels).
- Detailed placement legalizes the global placement before repair, so that
  repair_design and repair_timing build from the sites the cells keep, and
  legalizes again after repair.

The global placer does not hold its cells to the blockages: at global
placement 1,039 cells of the first revision, 506 of them buffers of the
timing-driven placement, lie inside them (counted from the placed DEF of
``timing-3-0``). The legalization ahead of repair then moves a cell by up
to 89.6 um (``rebuffer2885``) on the first revision and 88.8 um
(``rebuffer1666``) on the second. Repair follows on legal sites, and the legalization after it
moves none of its 428 and 350 buffers (largest move 0.00 um). In the trial,
whose flow repaired first, repair and global-placement buffers on the
tone-bank nets were legalized up to 83 um away after repair (``rebuffer1930``
from y = 4.3 to 87.2 um); the same measurement script run on the trial's
databases gives 2.32 and 2.65 um for the buffers that repair itself added,
so the long moves were those of cells placed before repair. Both figures are
printed by ``flow/detail_place.tcl`` (lines ``detail_place: legalization
...`` of ``3_place.log``).

The report stream's 34 output registers are fixed beside their east pins
by the floorplan; the scan swap keeps each flip-flop's site.

Step by step
------------

=========================================== ============ ============ ============ ============
Step (commit)                               GP, first    GP, second   DP, first    DP, second
=========================================== ============ ============ ============ ============
trial (776469b)                             -40.0 ps     -45.5 ps     -151.5 ps    -313.9 ps
RTL fixes with a register stage in the       -6.6 ps      -10.2 ps     -55.3 ps     -204.5 ps
power sum, blockages (abd90d9)
and legalization ahead of repair            -6.6 ps      -10.2 ps     +21.7 ps     +25.8 ps
and the report registers at their pins      -49.4 ps     -21.6 ps     +24.9 ps     +24.2 ps
(0c3cd49)
single carry chain in the power sum         -37.8 ps     -24.9 ps     +30.7 ps     +23.1 ps
(47cab60, frozen)
=========================================== ============ ============ ============ ============

Before legalization ran ahead of repair, the tone-bank address paths still
failed after repair (``rd_addr`` -55.3 ps on the first revision,
``wr_half`` -204.5 ps on the second): a select cell that global placement
had put over its bank moved 82 um to the nearest row after repair had sized
its tree. The step with the report registers at their pins made global
placement worse on the butterfly (-49.4 ps) with no change to it, which is
the spread described above.

The register stage that was not kept
------------------------------------

The first fix of the power family (commit abd90d9) was the planned register
stage between the squares and the sum. It brought the family to -6.6 and
-18.9 ps at global placement, with 130 more flip-flops, and delayed the
power stream, and with it the end of each slot's search, by one clk cycle.
The next slot's table copy, and so its UNSUPPORTED event, then came one clk
cycle later, and the locked testbench's ahb run failed at 813.8 ps: its
IRQ_SET sweep aims a write at the UNSUPPORTED edge from a reference slot,
but the event's hclk edge lies 68 or 69 hclk cycles after the sweep's
anchor depending on the phase of the two clocks in each slot, and both
steps aimed at the edge fell on slots with the earlier edge (before 4 times,
at the edge 0 times, after 6 times; measured with a diagnostic copy of the
bench that printed each step's anchor, target and irq edge, not committed).
With no passing base run, bench, coverage, mutants and faults could not be
judged (sign-off run on the working copy of abd90d9: coverage and mutants
ended with errors). The single carry chain fixes the same cause, two carry
chains in one cycle, with no register and no added latency, and the bench
passes again (12 of 12 runs at 813.8 ps, ahb also at 904.2 ps). The sweep's
weakness is a property of the locked bench and is listed in the
verification document.
