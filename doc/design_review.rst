Design review
=============

The plan was reviewed before design work against concrete cases. Each row
gives the failing case, its severity, the fix and the test or run that covers
it. Run names are the testbench's runs (``+test=NAME``) and the flow's stages.
The second table holds cases found later by reading the plan, each with its
outcome.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 1,024 tones with two lanes: a first-stage butterfly needs samples
       ``n``, ``n+256``, ``n+512`` and ``n+768`` in one word, which is
       complete only at cycle 384, and the macros have no write mask.
     - high
     - Every buffer holds 4 consecutive samples per word. Each stage reads
       the 4 words of ``n``, ``n+Q``, ``n+2Q`` and ``n+3Q`` and forms 4
       butterflies in a 4 x 4 register buffer.
     - run ``sizes``: model against RTL for 64, 256 and 1,024 points
   * - R2
     - A 4-RB hop gives 24, 12 or 6 tones, where NR uses table sequences, so
       a Zadoff-Chu correlation shows no peak.
     - high
     - Groups run from 36 to 1,024 tones (two halves up to 1,632). A shorter
       entry is not measured, carries the unsupported flag and is counted.
     - run ``table``: a 24-tone entry beside normal entries in one slot
   * - R3
     - A 1,024-tone group ends in buffer B while the search reads B; the
       next short group descrambles into A and its first stage writes B.
     - high
     - The first stage waits until the search releases its destination.
       The profiles are held the same way against the end-of-slot search.
     - run ``sizes``: a 1,024-tone group followed by the smallest group, and
       a mixed-size slot
   * - R4
     - Comb 2 with eight resources on cyclic shifts 0 to 7 fills every tap
       with windows, so no tap is left for the noise floor.
     - medium
     - The floor is taken over all taps outside every resource's span and
       guard taps. With no such tap the floor is 0 and the record is
       flagged.
     - run ``combs``: eight resources on cyclic shifts 0 to 7
   * - R5
     - 36 tones on comb 4 (``N_ZC`` = 31) with two lanes: a reload at the
       wrap would restart a lane at the wrong index.
     - low
     - No restart. With ``N_ZC`` odd the phase recursion continues correctly
       past ``N_ZC``.
     - run ``combs``: 36 tones on comb 4 with ``LANES`` = 2
   * - R6
     - The clock root position fell on a tone macro of the south row.
     - medium
     - Clock and reset pins on the south edge at about x = 145 um on M7,
       crossing the south row; the root at the south boundary of the logic
       band.
     - insertion-delay script at every corner on the routed layout of both
       revisions
   * - R7
     - Working buffers and twiddle memory cannot all face one pin channel.
     - low
     - The twiddle memory has its own channel facing the resource table.
     - floorplan check in CI (orientation and pin-facing channels); global
       routing without overflow
   * - R8
     - Shift-mode port limits bind every port, functional ones included.
     - low
     - The shift-mode constraints set delays and loads on every port.
     - ``signoff run --early`` in CI for both modes
   * - R9
     - ``LANES`` of 1 or 3 changes the macro count to 23 or 25.
     - low
     - The floorplan is drawn for 24 macros; another choice redoes outline,
       rows and macro list.
     - first-synthesis cell count for each ``LANES`` value in the run record
   * - R10
     - ``hrst_n`` one hclk cycle into a table write clears held address and
       data while the clk side writes them. With ``rst_n`` alone an access
       stalls the bus or hangs.
     - high
     - Held address, data and target have no reset. ``rst_n`` is
       synchronized into hclk, and clk-domain targets answer ERROR while the
       clk domain is in reset, also ending a waiting access.
     - run ``resets``: ``hrst_n`` and ``rst_n`` in each hclk cycle of a
       transfer, then a read-back
   * - R11
     - ``hrst_n`` alone in mid-slot changes the configuration under the
       running engine.
     - medium
     - The clk domain captures its configuration when it sees the enable
       rise. ``hrst_n`` reaches it only through the enable synchronizer, and
       the engine stops as specified when the enable falls.
     - run ``resets``: ``hrst_n`` alone in mid-slot, report stream checked
   * - R12
     - A full-scale tone times a sequence value at -1/8 turn gives 46,340;
       one sample's power reaches 2^31 and a tap sums up to 8 of them.
     - medium
     - Descrambler output scaled by 1/2, tap power shifted right by 4,
       every accumulator saturating, widths stated.
     - run ``edges``: full-scale tones on both branches with repetition 4
   * - R13
     - A sub-band that does not start on a 16-tone boundary leaves partial
       words that are never written, so stale tones are read.
     - medium
     - A staged word is written when the next accepted tone falls outside
       it or the symbol closes, with missing tones as zero.
     - run ``edges``: a sub-band not aligned to 16 tones, and a dropped tone

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Id
     - Case
     - Outcome
     - Fix and test
   * - L1
     - The shadow is loaded for slot n+1 at its first tone, before symbol 13
       of slot n has been processed, so that symbol uses the new roots and
       windows.
     - already handled
     - The copy waits until the previous slot's groups and end-of-slot
       search are done, and ``STATUS.COPIED`` tells firmware when it may
       rewrite. Run ``table``: a resource in symbol 13 with the next slot's
       root loaded early.
   * - L2
     - The last symbol before a gap is closed only by the next symbol, so its
       report waits, or a repeated symbol number overwrites it.
     - fixed in the plan
     - ``CTRL.LAST_TONE`` closes a symbol, and the next tone opens a new one
       even with the same number. Run ``edges``.
   * - L3
     - One noise floor is subtracted from resources that accumulated
       different numbers of terms.
     - fixed in the plan
     - Noise sum and count are kept per set, whose resources share symbols,
       branches and halves. Run ``table``: two resources of different
       repetition in one slot.
   * - L4
     - A comb-2 resource over 272 RB has 1,632 tones; split into two groups,
       each half restarted at index 0 with a smaller ``N_ZC``.
     - fixed in the plan
     - ``N_ZC`` comes from the full length and each half starts its phase at
       its first index. Run ``sizes``: a 1,632-tone resource from the NR
       definition.
   * - L5
     - A 46-bit entry written as two words can be copied half updated.
     - fixed in the plan
     - The first word is staged and the second writes all 46 bits in one
       access. Runs ``ahb`` and ``table``.
   * - L6
     - The asynchronously asserted reset reaches functional D inputs at an
       arbitrary time, so ``HREADYOUT`` or ``report_valid`` can go
       metastable.
     - fixed in the plan
     - Two more flip-flops after each reset synchronizer make assertion
       synchronous. Run ``resets`` checks that outputs change only after
       clock edges; the crossings check of the sign-off holds the raw reset
       to synchronizer chains.

Release 2.0
-----------

Release 2.0 gates the memory macros' clocks and adds spare cells. Its plan
was reviewed before the change, with these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Id
     - Case
     - Outcome
     - Fix and test
   * - G1
     - The register clock gate (ICGx1) cannot drive a macro's 25 fF clock
       pin: about 190 ps of delay and a 371 ps slew at the slow corner, so
       the macros would arrive at 386 to 440 ps, over the 350 ps insertion
       limit.
     - fixed in the plan
     - Each SRAM wrapper has its own ICGx8DC gate (``macro_clock_gate``),
       fixed at its macro's clock pin, and the tree aims each gate's output
       at the registers' mean arrival. Sign-off ``clocks`` (clock slew at
       typical) and the project's ``check-clock-insertion`` at every corner,
       macros measured behind their gates. Run ``gates-1`` shows the slew
       that a gate left at the channel's mouth gives.
   * - G2
     - A gate's clock pin sees the clock about one gate delay before the
       macro does, so its enable must arrive about 60 ps earlier than
       ``ce_in`` needed.
     - fixed in the plan
     - The enable is budgeted at the gate, whose Liberty clock-gating check
       the timer applies. Sign-off ``slack`` (setup at the slow corner,
       gating checks included).
   * - G3
     - The clock tree stage's macro step reconnects each macro clock pin to a
       leaf buffer. Left as it was, it would bypass the gates and the macros
       would run free again.
     - fixed in the plan
     - The step works on the gates' clock pins and keeps every gate-to-macro
       net; the stage stops if a gate drives anything but its macro. The
       project's ``check-macro-clock`` holds every macro clock pin of both
       final netlists to a gate of its own, and was seen to fail on release
       1.0.1's netlists, whose macros hang on clock buffers.
   * - G4
     - Spare flip-flops stand in no scan chain, so the project's scan-chain,
       scan-shift and floorplan checks would fail on them; tied off, their
       clocks would leave them unclocked for the insertion check and the
       timer.
     - fixed in the plan
     - The three checks leave out exactly the ``spare_`` cells, with the
       reason beside the exclusion, and each was seen to fail on a copy with
       one unchained or unclocked flip-flop outside the prefix
       (project checks, section Faults seen). The spare flip-flops' clock pins are on
       ``clk`` (run ``spares-1``).
   * - G5
     - The power plan rests on the tone buffer's access pattern: of its 16
       macros only one is read in a cycle, and each is written at most once
       in 16 stream beats.
     - premise measured
     - ``make access-duty`` counts every macro's accesses in the workload
       (run ``power-1``): at most one tone macro is read in any cycle; each
       tone macro is written about once in 16 beats over the run, once in 8
       while its half fills, at 0.9% of cycles. The measured duties give the
       derived power, which the closing run's power report is compared with.

Release 2.1
-----------

Release 2.1 adds ``IRQ_SET`` and ``STATUS.TONE_WAIT`` in metal only, on
Release 2.0's spare cells. Its plan was reviewed before the change, with
these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Id
     - Case
     - Outcome
     - Fix and test
   * - P1
     - ``TONE_WAIT`` taken straight from ``tone_valid`` and ``tone_ready``
       would put the tone port's inputs through logic ahead of a flip-flop,
       against the interface's rule that every input goes first to a
       register.
     - fixed in the plan
     - The bit is set from the tone writer's port registers
       (``port_valid && !port_taken``), one edge later than a bit taken from
       the port. The patched bench checks it edge by edge under
       back-pressure against the model, and the interface's list of inputs
       that reach logic before a flip-flop is unchanged (Interface,
       section Ports). The spare flip-flop's data cone reads only the port
       registers, ``engine_active`` and the clear (run ``eco-2``). The
       sign-off of the first ECO level plants faults in it (the bit set
       while the engine is off, and by every tone, held or not) and the
       bench catches each (closing run ``closing-10``, ``faults`` 8 of 8).
   * - P2
     - Routing the change in the routed database moves neighbouring nets
       and the clock trunks, and a lower top layer stops at old guides, so
       a metal-only change would touch masks it must keep.
     - fixed in the plan
     - The changed nets are routed only in a scratch session read from the
       DEF, with every other net held as special wiring and the layers M2
       to M5; each changed net keeps its wiring and gains only its new
       branches, which are spliced into the patched DEF. The sign-off's
       ``frozen`` check (with ``base_layers``, ``clock_tree`` and the ten
       frozen layers) and its ``nets_rerouted`` goal judge both ECO levels
       (run ``eco-2`` and the closing runs ``closing-9`` and ``closing-10``).
   * - P3
     - Every spare output is an M1 pin that no via reached before, so each
       used spare adds a VIA12 whose M1 enclosure the sign-off counts as an
       M1 change, although it lies inside the cell's pin.
     - open at release 2.1
     - The M1 mask is judged on its merged geometry by ``make
       check-eco-masks``, which compares the two releases' GDS and was seen
       to fail on a copy with one M1 shape added. The sign-off's
       ``frozen`` item ``layer/M1`` was listed in ``signoff/pending`` as a
       tool item (run ``eco-2``). Both stand at commit 624f872; release 3.0
       takes the registers into its RTL, and the item left the pending list
       with the ECO levels.
   * - P4
     - A used spare left out of the project checks as a spare would hide a
       register that is unclocked or outside the scan chains.
     - fixed in the plan
     - The checks leave out only unused spares (Project checks, section
       Spare cells); each was seen to fail on a layout whose used spare
       flip-flop is left out of its chain or has its clock tied.

Release 3.0
-----------

Release 3.0 is the 1,228.8 MHz speed grade (``clk`` at 813.8 ps) with
release 2.1's function in the RTL. Its plan was reviewed before the change
against the built design's RTL, constraints and records, with these cases.
The first step of the release carries Q2, Q4, Q5, Q6 and Q7. Q1 and Q3
belong to the RTL timing work of the second step, and Q8 was found in it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 15 45

   * - Id
     - Case
     - Outcome
     - Fix and test
   * - Q1
     - A skid buffer cannot take ``report_ready`` off the report port
       registers. With the header offered at edge k-1 and ready held at 1
       into edge k, the port registers' next values must depend on ready in
       its own cycle, or the header transfers twice or is withdrawn under
       the stalls that the runs produce. The path used 393.9 ps in release
       2.0 against 336.8 ps at 813.8 ps, a miss of about 57 ps.
     - fixed
     - The interface's exception for ``report_ready`` stays. ``report_tx``
       holds the two words that follow the one on offer as prepared entries
       and advances them one cycle after an acceptance, from a registered
       copy of it, so that ``report_ready`` only selects between holding and
       the prepared word at each of the 34 port registers. The registers are
       fixed by the floorplan beside their east pins, and ``report_ready``
       reaches them through a buffer tree of its own. The interrupt event
       stays on acceptance at the port, and an unoffered report is still
       dropped when the engine is disabled. 0 cycles. In run
       ``timing-3-0`` the path from the pin takes 197.7 ps at detailed
       placement (ideal clocks), with slack of +116.1 and +118.9 ps, against
       +57.2 ps in run ``trial-3-0``. Covered by the testbench's report
       checks at every stall rate (run ``freeze-3-0``) and by the sign-off's
       port budget on ``report_ready`` at the slow corner in the closing run
       ``closing-11``
       (+47.9 ps and +37.5 ps).
   * - Q2
     - Moving the limits to 813.8 ps turns CI red: copying them alone still
       fails, since the constraints set ``clk`` at 904.2 ps and bounds of
       0.9 ns over the new ``max_delay_ns`` of 0.8, and the locked bench
       expected OKAY at 0x0018 from the unpatched RTL. A release 2.0 or 2.1
       commit can never pass ``lock`` again.
     - fixed
     - One landing carries the copied limits, release 2.1's RTL and bench
       changes in the base, the constraints at 813.8 ps with every bound at
       0.8 ns and the removal of the ECO levels. Releases 2.0 and 2.1 stand
       on ``closing-8`` and ``closing-10``; ``signoff run --only lock`` at
       their commits fails on the two limits files (runs ``lock-2-0`` and
       ``lock-2-1``), as the release notes say. Covered by CI at that
       landing.
   * - Q3
     - A two-step look-ahead of the Zadoff-Chu recursion doubles its
       14-cycle group-start setup to 28 cycles; with one transform stage
       more the period becomes 1,892 + 14 + 5 = 1,911 cycles, over the
       bench's 1,910.
     - ruled out; loop not changed
     - The two-step look-ahead stays ruled out. The phase loop was not
       changed, and the carry-save loop with a resolving adder not taken,
       because in run ``timing-3-0`` its slack at global placement on the
       second revision moved from -28.7 ps (run ``trial-3-0``) to +28.4 ps
       with no change to it, and its one failing endpoint on the first
       revision (-5.7 ps) closes at repair with +57.4 ps. Covered by the
       bench's group period bound of 1,910 (``bench_group_cycles`` 1,892,
       run ``freeze-3-0``) and by the sign-off's setup at the slow corner in
       the closing run ``closing-11``
       (+25.5 ps and +37.5 ps).
   * - Q4
     - The reset and crossing bounds of both modes stood at 0.9 ns, over
       the new ``max_delay_ns`` of 0.8.
     - fixed
     - Every ``set_max_delay`` of ``func.sdc`` and ``shift.sdc`` is 0.8 ns.
       The early sign-off of both placed levels passed ``sdc`` with
       ``max_delays_ns=0.8`` (run ``trial-3-0``).
   * - Q5
     - The workload power goal subtracting 55.5 mW reads 6.21 mW high once
       the drop basis is 61.71 mW.
     - fixed
     - Both configurations' goal ``workload_power_mw`` is
       ``power_mw - 61.71``, at most 50 mW. Judged by the first whole
       sign-off of release 3.0.
   * - Q6
     - The die-area goals hold release 2.0's outline, which a netlist of
       more cells at 51% cannot meet.
     - open, listed
     - Both goals stand in ``signoff/pending``. The first floorplan at
       813.8 ps gave 78,420 and 71,418 um2 (run ``trial-3-0``); the outline
       derived from the frozen netlist gives 78,612 and 71,602 um2 against
       78,216 and 71,209 um2 (run ``closing-11``). The rows stay until the
       limits take release 3.0's outline, after its second step.
   * - Q7
     - Release 2.1's bench does not reach its timing cases at 813.8 ps:
       with ``+period_ns=0.8138`` every run passes but ``ahb``, which fails
       four of its own sweep checks (the status timing through the copy,
       the ``TONE_WAIT`` reads at the set edge, the disable sweep and the
       pipelined-read series). The sweeps were tuned to the ratio of
       904.2 ps to 2.5 ns. Found by running the bench.
     - fixed; two of the cases exist only at a slower clk
     - The four sweeps are placed from the two clock periods (Verification,
       The ratio of the two clocks). The ``TONE_WAIT`` set sweep and the
       disable sweep reach their cases at 813.8 ps and at 904.2 ps. The
       other two cases do not exist at 813.8 ps for any phase, by the
       handshake timing of the interface specification: a read behind a
       copy read ends in the same hclk cycle as a prompt one, and a read
       issued back to back always finds the handshake idle. At the design's
       period the ``ahb`` run checks what that timing allows (every read as
       predicted, 150 of 150 starts explaining them, no busy handshake) and
       then repeats both sweeps at 904.2 ps with their original checks. Each
       check was seen to fail on a changed RTL copy. Run ``func-3-0``
       (``signoff run --only lock,design,bench,coverage,mutants,faults`` at
       813.8 ps): bench 16 of 16, coverage 98.7% of lines and 98.0% of
       branches, mutants 28 of 30 and 19 of 20, faults 8 of 8.
   * - Q8
     - The locked testbench's ``IRQ_SET`` sweep aims writes at the hclk
       edge of the UNSUPPORTED event from a reference taken in one slot, but
       that edge lies 68 or 69 hclk cycles after the sweep's anchor, by the
       phase of the two clocks in each slot. With the register stage in the
       search's power sum (tried, not kept) the event came one clk cycle
       later, no write landed at the edge, and the ``ahb`` run failed at
       813.8 ps. Found by running the bench.
     - listed, not fixed (locked bench)
     - The power sum was changed to a single carry chain with no register
       instead. With the frozen RTL the sweep reaches the edge at 813.8 ps
       (runs ``freeze-3-0`` and ``closing-11``) and at 904.2 ps (a run
       outside the sign-off), and the bench passes 16 of 16
       (run ``freeze-3-0``). The weakness is listed in Verification
       (Known weaknesses): any RTL change that moves the end of a slot's
       search can make the sweep miss again.
