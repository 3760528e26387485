Trial at 813.8 ps
=================

Run ``trial-3-0`` synthesized and placed release 3.0's first RTL (release
2.1's function in the base, no change for timing) with ``clk`` at 813.8 ps,
to find the paths that the RTL must change before any flow setting is
tuned. It ran ``make place`` on the sources of commit 776469b, with the constraints
of this release (scan flip-flops swapped and stitched, clock gates in, 27 ps
setup uncertainty, 5% late and 10% macro derate, slow corner), then
``make timing-families``, which lists every failing setup endpoint of
global placement (``3_3_global_place``, before any repair) and of detailed
placement (``3_place``, after repair_design, setup repair and legalization),
and every endpoint within 100 ps, grouped by start and end register group.
Clocks are ideal and parasitics come from placement. The same script was
run on release 2.0's placed databases of ``closing-10`` with their own
constraints at 904.2 ps for the comparison.

Cells and outline
-----------------

======================== ================ ================ ==================
Quantity                 Release 2.0      Trial            Source
                         (904.2 ps)       (813.8 ps)
======================== ================ ================ ==================
standard cells           52,025           53,057           ``make synth``
flip-flops               12,641           12,642           ``make synth``
clock gates              135              135              ``make synth``
SLVT, synthesis          7.4%             11.2%            ``make synth``
SLVT, placed             not measured     9.3%             placed DEF, 5,476
                                                           of 58,855 cells
standard-cell area       8,962.5 um2      9,074.5 um2      outline
first revision die       78,216 um2       78,420 um2       outline
second revision die      71,209 um2       71,418 um2       outline
======================== ================ ================ ==================

The 1,032 added cells come from the faster clock's sizing in synthesis and
from ``IRQ_SET`` and ``TONE_WAIT``. Both die areas exceed release 2.0's
outline, which the limits still hold, so the two ``die_area_um2`` goals are
listed as pending with these figures until release 3.0's outline joins the
limits at its RTL freeze. The early sign-off of both placed levels (``make
early``) passed ``lock``, ``placement``, ``constrained``, ``exceptions`` and
``sdc`` (23 of 23 items, ``max_delays_ns=0.8``).

Timing by stage
---------------

=================================== ============ ================ ================
Stage, slow corner                  Release 2.0  Trial, first     Trial, second
                                    (904.2 ps)   revision         revision
=================================== ============ ================ ================
global placement, WNS               +28.8 ps     -40.0 ps         -45.5 ps
global placement, failing endpoints 0            25 (7 families)  20 (10 families)
global placement, within 100 ps     299          1,225            1,266
detailed placement, WNS             +26.9 ps     -151.5 ps        -313.9 ps
detailed placement, failing         0            24 (3 families)  20 (1 family)
detailed placement, within 100 ps   355          950              952
=================================== ============ ================ ================

Setup repair at placement closes every family of global placement, at the
price of 14,345 resized cells (10,545 of them a change of threshold
voltage), and leaves three families that legalization opens.

Families
--------

Worst slack and endpoint count of each family, first revision unless
marked. "GP" is global placement before repair, "DP" detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Family (start to end)
     - Worst slack
     - Cause
     - Planned RTL fix and cost
   * - Tone writer's ``wr_half`` and ``wr_addr`` into the address pins of the
       nine tone-bank macros
     - DP -151.5 ps (21), second revision -313.9 ps (20); GP beyond 100 ps
     - One register drives the read/write address select of every bank.
       Setup repair builds its buffer tree near the macro pins, in the
       channels that hold no rows, and legalization moves those buffers up
       to 83 um (``rebuffer1930`` from y = 4.3 to 87.2 um, ``rebuffer1935``
       79 um east), after which an INVx1 drives 30 fF with a 382 ps slew.
     - A copy of ``wr_half`` and ``wr_addr`` for each bank, loaded in the
       same cycle and placed at its bank, so that no net crosses the
       rows; 0 cycles. The legalization of repair buffers in the
       channels is examined with it.
   * - Transform read select ``read_second`` into ``read_data``
     - DP -20.3 ps (3)
     - One select flip-flop drives the 128-bit 2:1 select of both work
       memories' read data.
     - A copy of the select for each 32-bit quarter; 0 cycles.
   * - Sequencer ``ds_m0`` into ``ds_first_tone``
     - GP -40.0 ps (3); DP beyond 100 ps after repair
     - The descrambler's first-tone step adds ``{ds_m0, 0}`` after a
       select, in one cycle.
     - None while repair closes it; otherwise the sum is registered ahead
       of the select, 1 cycle (descrambler setup).
   * - Sequencer ``group_gap`` counter
     - GP -34.0 ps (16); closed by repair
     - A 16-bit saturating count whose saturation test and increment
       share the cycle.
     - None while repair closes it; otherwise the saturation flag is
       registered one count ahead; 0 cycles (a statistics counter, off the
       group's path).
   * - Tap-power squares into the power sum (``cross_product``, the
       squares into ``out_power0`` and ``out_power1``)
     - GP -20.7 ps (2), second revision -45.5 ps (3); DP +50.1 ps
     - The squares' sum and the power sum in one cycle.
     - One register stage between the squares and the sum where the placed
       paths ask for it; 0 cycles, since the search's accumulation
       overlaps the next descramble.
   * - Transpose into the butterfly (``element`` into ``even_sum_im``)
     - GP -10.1 ps (1); DP +73.8 ps
     - Transpose select and the butterfly's first add.
     - None planned; a register inside a transform stage costs 5 cycles
       and is taken only if routed timing asks for it.
   * - Twiddle word into the multiplier registers
     - GP -2.0 ps (2; 123 within 100 ps); DP +22.1 ps (138 within 100 ps)
     - The twiddle word's fan-out to the four multipliers' first partial
       products.
     - One register stage where the routed paths ask for it; 5 cycles
       (inside a transform stage).
   * - Descrambler ``tone_3`` into the products
     - GP -0.5 ps (1); DP +28.2 ps
     - Tone times phase in one cycle.
     - None planned while repair closes it.
   * - Zadoff-Chu phase recursion (``u_phase``: ``index_bits``, ``loading``,
       ``rounding`` into ``phase``, ``increment``)
     - GP +10.4 ps, second revision -28.7 ps; DP +39.0 ps
     - A loop that no added register can cut; its 14-cycle group-start
       setup runs through the same adders.
     - Carry-save loops with one registered resolving adder ahead of the
       sine address, 1 cycle; or the setup overlapped with the previous
       transform, 0 cycles. A two-step look-ahead is ruled out (28 setup
       cycles).
   * - ``report_ready`` into the 34 report port registers
     - DP +57.2 ps (14 within 100 ps), ideal clocks, 238.6 ps from the pin
       to the register input
     - The interface's exception: the sink's ready must reach the port
       registers' enables in its own cycle. Release 2.0's routed layout used
       393.9 ps inside the block (Design review, row Q1), against 336.8 ps
       at 813.8 ps (813.8 - 450 - 27) less setup and derate.
     - ``report_tx`` prepares the next valid, last and data a cycle ahead,
       so that ``report_ready`` only selects between holding and the
       prepared value at each port register, placed at the east pins with
       its own buffer tree; 0 cycles of the group period.
   * - Macro clock-gate enables
     - DP +157.8 ps (tone bank 5's gate), not within 100 ps
     - The enable settles about 60 ps ahead of the macro's ``ce_in``.
     - None needed at placement; watched after the clock tree.

Cycle budget
------------

The planned registers cost 5 cycles for the twiddle stage, 1 for the phase
resolving adder and, if routed timing asks for it, 1 for the descrambler's
first-tone sum: 7 at most against the 18 that the testbench's 1,910-cycle
bound leaves above release 2.0's 1,892. The per-bank and per-quarter copies
and the report stream's prepared values add none.

Not checked
-----------

Routing and the clock tree were not judged here: a clock-tree stage run on
the same placement (``make build/greenockite/4_cts.odb``) ended at +10.6 ps
setup at the slow corner and at least +10.0 ps hold at every corner, on
placement parasitics after its own repair, and the report port's budget is only
meaningful with the routed clock arrival, so ``report_ready`` stays planned
from release 2.0's routed figure. SLVT after repair at the clock tree was not
measured. The families are grouped by register names, so a family whose
endpoints change names after the RTL fix must be matched by hand.
