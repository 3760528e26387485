Verification
============

The testbench ``greenockite_tb`` checks ``greenockite`` at its ports. It holds
one instance of the design, ``dut``, with default parameters, and reaches
nothing inside it; the runs at ``LANES`` = 3 set that parameter from a second
top (section Runs at LANES = 3). The checks follow the specification and the interface
specification. Report words are compared with the bit-exact reference model
through the cases in ``tests/cases``, ``tests/cases_1_1`` and
``tests/cases_2_1``. A run either executes one case or a directed test written
in the testbench, and the ``ahb`` and ``resets`` runs execute a case after
their directed tests.

Testbench
---------

==================== =========================================================
File                 Content
==================== =========================================================
``greenockite_tb``   clocks, resets, the design, case interpreter, group period
                     measurement, run selection, watchdog
``ahb_master``       AHB-Lite master and the checks of the slave's responses
``tone_driver``      tone stream source with optional gaps, stall records
``report_monitor``   report stream sink with random back-pressure, word
                     comparison and report framing
``reset_tracker``    reset state of one domain, seen from its port
``ahb_test.svh``     directed test of the register file and windows
``copy_test.svh``    table accesses swept across the slot-start copy, part
                     of the ``ahb`` run
``status_timing_``   wait states of ``STATUS`` and ``PERF`` reads predicted
``test.svh``         from the logged edges of both clocks, with the engine
                     disabled and through the slot-start copy, part of the
                     ``ahb`` run
``overflow_``        ``IRQ.OVERFLOW`` against the slot's active entries, against
``test.svh``         ``IRQ.UNSUPPORTED``, a clear, a disable and each reset
                     alone, part of the ``ahb`` and ``resets`` runs
``reset_test.svh``   directed test of the resets
``irq_set_``         ``IRQ_SET`` bit by bit, its errors, a set in the cycle of
``test.svh``         an event and each reset alone, part of the ``ahb`` and
                     ``resets`` runs
``tone_wait_``       ``STATUS.TONE_WAIT`` edge by edge under back-pressure,
``test.svh``         against a disable, over an enable, with the engine off
                     and through ``rst_n``, part of the ``ahb`` and ``resets``
                     runs
``pipelined_``       clk-domain reads issued back to back, twiddle parts and
``read_test.svh``    table words against their contents, part of the ``ahb``
                     run
``left_out_``        slots with a tone left out of a staged word against the
``tone_test.svh``    tone sent as zero, part of the ``ahb`` run
==================== =========================================================

``clk`` runs at ``+period_ns`` (0.8138 ns unless given). Its edges fall on
multiples of half the period, rounded to the picosecond, so the mean period is
exact. The ``ahb`` run changes the period once and back for a second pass
(section The ratio of the two clocks). ``hclk`` runs at 2.5 ns with its first
edge at 0.7913 ns, so the two clocks slide against each other through every
run.

Every process of the testbench drives its inputs and samples the design's
outputs at the falling edge of its own clock. A transfer happens at a rising
edge when both handshake signals were 1 at the falling edge before it. The
testbench therefore has no race with the design, whether RTL or a zero-delay
netlist.

Both resets are asserted 0.1 ns into every run, held for 50 ns and released
on falling edges. The testbench counts rising edges to know each domain's
state. A domain is held in reset from the third rising edge after its reset
input falls (two synchronizer stages, then the functional flip-flops) up to
and including the fourth after it rises.

The AHB-Lite master issues single transfers (``HBURST`` SINGLE, ``HPROT``
0011). It is pipelined: the address phase of the next transfer overlaps the
data phase of the last and is held while ``HREADYOUT`` is low. ``HREADY`` is
``HREADYOUT``, as for a single slave. Each transfer carries its expected
response and, for a read, the expected data under a mask.

The tone driver offers the next tone in the cycle after the last one was
accepted. ``+tone_gap=P`` inserts an idle cycle before a tone with a
probability of P percent. The report monitor lowers ``report_ready`` in each
cycle with a probability of ``+report_stall=P`` percent. Both draw from their
own generators, seeded by ``+seed=N``, so a run repeats exactly in every
simulator.

Checks
------

=============================================== ===============================
Check                                           Where
=============================================== ===============================
every accepted report word and ``report_last``  report monitor, case runs
equal the next expected word
header reserved bits 0, at most 8 records, 8    report monitor, every run
records when overflow is set, ``report_last``
on the last word only, slot count consecutive
from 0 after each enable, entries ascending,
unsupported records with peak and value 0
``report_valid``, ``report_data`` and           report monitor
``report_last`` held until the transfer
``tone_ready``, ``report_valid`` and            tone driver, report monitor
``report_last`` 0 while the clk domain is held
in reset
``HREADYOUT`` 1 and OKAY while the hclk domain  AHB master
is held in reset
ERROR in two cycles, the first with             AHB master
``HREADYOUT`` low; a zero-wait OKAY when no
transfer is in its data phase; no wait state
from ``CTRL``, ``IRQ``, ``IRQ_EN``,
``HSTATUS``
response and read data of each transfer         AHB master
no unknown value on a control output outside    all three
reset
outputs change only at a rising edge of their   all three
own clock
=============================================== ===============================

A run ends with ``BENCH FAIL`` after 40 errors, and at once when it cannot go
on: a transfer that waits 20,000 hclk cycles, a poll that is not met within
200,000 clk cycles, 400,000 clk cycles without a report word while one is
awaited, tones still queued after 400,000 clk cycles, or the watchdog at
1,000 us of simulated time (``+watchdog_us`` changes it). Otherwise it ends
with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. ``+verbose`` prints
each report word, each symbol's first tone and each stall of the tone stream.

Case scripts
------------

A case is a text file of 128-bit commands in hex, one a line, read with
``$readmemh``. The first line may be a comment. Commands run in order and each
completes before the next starts; consecutive ``TONE`` commands run back to
back. ``EXPECT`` commands are collected into the expected queue before the
script starts.

=== ============== =================================== ==================================
Op  Name           Fields                              Action
=== ============== =================================== ==================================
0   END                                                wait for every expected word, then
                                                       2,000 cycles with no further word
1   AHB_WRITE      address [111:96], data [63:32],     one write, response checked
                   response [0]
2   AHB_READ       address, mask [95:64], data,        one read, ``(data & mask)`` and
                   response                            response checked
3   TONE           symbol [115:112], index [107:96],   offer one tone until accepted
                   data [63:0]
4   IDLE           cycles [31:0]                       wait with ``tone_valid`` low
5   WAIT_REPORTS   count [31:0]                        wait until that many words have
                                                       been accepted since the start
6   EXPECT         last [32], word [31:0]              next expected report word
7   POLL           address, mask, value                read until ``(data & mask)``
                                                       equals ``value & mask``
=== ============== =================================== ==================================

Runs
----

The runs below stand in the bench entry of ``design.json``, in this order.
Each gets ``+period_ns`` from the first clock. Every case runs once as it
stands and once with back-pressure on both streams (``overdrive`` only with
it, ``overflow`` only without, after the ``ahb`` test). The workload runs
without back-pressure, since it measures throughput.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Plusargs
     - Content
   * - ``+test=workload +case=tests/cases/workload.hex``
     - case ``workload``, then the group period below
   * - ``+test=combs +case=tests/cases/combs.hex``
     - case ``combs``
   * - ``+test=combs +case=tests/cases/combs.hex +seed=2 +tone_gap=20 +report_stall=30``
     - case ``combs`` with back-pressure
   * - ``+test=table +case=tests/cases/table.hex``
     - case ``table``
   * - ``+test=table +case=tests/cases/table.hex +seed=3 +tone_gap=10 +report_stall=85``
     - case ``table`` with heavy report back-pressure
   * - ``+test=sizes +case=tests/cases/sizes.hex``
     - case ``sizes``
   * - ``+test=sizes +case=tests/cases/sizes.hex +seed=4 +tone_gap=20 +report_stall=30``
     - case ``sizes`` with back-pressure
   * - ``+test=edges +case=tests/cases/edges.hex``
     - case ``edges``
   * - ``+test=edges +case=tests/cases/edges.hex +seed=5 +tone_gap=30 +report_stall=50``
     - case ``edges`` with back-pressure
   * - ``+test=overdrive +case=tests/cases/overdrive.hex +seed=6 +tone_gap=15 +report_stall=40``
     - case ``overdrive`` with back-pressure
   * - ``+test=ahb +case=tests/cases_1_1/overflow.hex``
     - register file, windows, errors and interrupts, then case ``overflow``
   * - ``+test=resets +case=tests/cases_2_1/set_and_wait.hex``
     - resets of each domain alone and of both, then case ``set_and_wait``

The cases themselves are described with the reference model. The directed
tests load the sine table, the twiddle words they use and all 32 table
entries. Their traffic is one 36-tone resource on comb 8 (``N_ZC`` 31, 64
points) in symbol 0, with ``LAST_TONE`` closing every symbol, so that a slot
takes about 1,000 clk cycles. Equal tones give equal records on a first
occasion, which lets a directed test compare reports without the model.

The overflow checks add a second set on the same band (root 7 beside the
six shifts of root 5), so that one tag can hold 8, 9 or more active entries.
Where a check needs OVERFLOW and UNSUPPORTED together, the third entry is the
unsupported 24-tone entry and a ninth entry follows. While such a slot runs,
the bench reads ``IRQ`` in every hclk cycle and logs each edge of ``irq``, so
every set is placed at its hclk edge. Every one of these reads must be OKAY
with bits 31:3 at 0, no bit may fall without a clear, and where both events
occur UNSUPPORTED and OVERFLOW must be equal in every read. ``IRQ`` and
``IRQ_EN`` are read with all 32 bits throughout the ``ahb`` and ``resets``
runs.

The ``ahb`` run covers:

- reset values of ``CTRL``, ``IRQ``, ``IRQ_EN``, ``HSTATUS``, ``STATUS`` and
  ``PERF``
- every field of ``CTRL``, and a write while enabled that changes only
  ``ENABLE``
- ``IRQ_EN`` and ``IRQ`` after writes of all ones (``IRQ_EN`` reads 7,
  ``IRQ`` 0), and ``IRQ_EN`` read back to back with a write that sets bit 2
  alone
- read-only registers that ignore writes, and ``IRQ`` bits that stay clear
  when written with 1
- a read in the data phase of a write to the same register, and a transfer
  held during an ERROR
- ERROR for every ``HSIZE`` other than 2 on hclk and clk-domain targets, for
  20 unlisted addresses, and for sine and twiddle while enabled, each leaving
  the target unchanged
- the group count of ``PERF`` after 4 and after 20 slots of one group each,
  with the interval still 0 since no slot holds two groups
- unselected and idle transfers ignored with a zero-wait OKAY
- all 32 table entries, the staging of ``+0`` (the later of two writes
  staged, the entry read back unchanged until ``+4``), and a ``+4`` write
  that reuses the staged word
- the whole sine table, the twiddle staging of parts 0 and 1, part 3 reading
  0 and ignoring writes, and every fifth twiddle word
- ``IRQ.REPORT`` and ``IRQ.UNSUPPORTED`` from slots with a 24-tone entry
  beside a measured one, each bit cleared alone, ``irq`` against each enable
- a clear of ``IRQ.REPORT`` swept over 16 hclk cycles around its set: a bit
  that ends clear must have raised ``irq`` first, and the sweep must see both
  outcomes
- 44 slots with 9, 8, 8 and 0 active unsupported entries: overflow header,
  the empty report of a header alone, ``STATUS.UNSUPPORTED`` saturating at 255
- ``HSTATUS`` within 4 hclk cycles of ``rst_n`` falling, ERROR from
  ``STATUS``, ``PERF`` and all three windows while the clk domain is in
  reset, hclk registers still served, no write landing, and ``STATUS`` and
  ``PERF`` at 0 afterwards
- a table write or read swept across the slot-start copy, described below
- the wait states of ``STATUS`` and ``PERF`` reads, predicted edge by edge
  with the engine disabled and through the slot-start copy, described below
- 8 slots over tags of exactly 8 supported entries, 9 entries, 9 with the
  unsupported one, and none, each twice: OVERFLOW set once in each slot of 9
  and never in the others, in the same read as UNSUPPORTED, and at the edge
  at which ``irq`` rises with ``IRQ_EN`` at 4; ``IRQ`` exactly as expected
  after the report; the other bits cleared alone; ``irq`` falling at the edge
  of a write of 3 to ``IRQ_EN`` and rising at the edge of a write of 4; a
  write of all ones but bit 2 leaving it, a write of 4 clearing it with
  ``irq`` falling at that write's edge
- a clear of OVERFLOW written to end at each hclk edge from 3 before to 3
  after the edge at which a reference slot set it, twice over: where the
  clear ends at or before the set's edge the bit stays set and ``irq`` does
  not fall, otherwise the bit is clear and ``irq`` falls at the clear's edge;
  the sweep must see a clear before, in and after the set's cycle
- ``CTRL.ENABLE`` written 0 at 12 hclk edges around the end of the copy:
  UNSUPPORTED and OVERFLOW equal in every read, no bit falling, and both
  outcomes (set and not set) seen
- the case ``overflow`` after the directed part, with report words counted
  from the case's start and ``IRQ`` after each slot as the model gives it

The ``resets`` run covers, with every reset at the minimum length of 40 ns:

- ``rst_n`` alone while tones flow, a report is offered and a table read
  waits for its acknowledge: the read ends with ERROR within 7 hclk cycles,
  ``STATUS`` gives ERROR, the offered report is dropped, a tone offered
  through the reset is taken afterwards, and the first slot reports exactly as
  the first slot after enable (new slot count and averages, macros kept),
  with ``PERF`` counting one group
- ``hrst_n`` alone in mid-slot: transfers during the reset are ignored, a
  transfer in the last cycle of reset is ignored and one in the first cycle
  after it is taken, the engine stops and the slot posts no report
- ``hrst_n`` alone once a report is offered and held, with two more slots
  behind it: the tone stream must stop once both halves are full, the
  offered report completes with the reference words after the reset, and the
  slots behind it post nothing
- both resets together in mid-traffic: registers at reset values, table,
  sine and twiddle contents kept, the first slot reports as the reference
- a table write through the handshake with ``hrst_n``, and then ``rst_n``,
  asserted in each of its first 16 hclk cycles: the entry read back is the
  old or the new value, never a mix, and the new value wherever the write
  was answered OKAY before the reset. The other 31 entries hold values of
  their own and must not change.
- ``HSTATUS`` read in every hclk cycle around each edge of ``rst_n``, with
  ``rst_n`` changed at a clk falling edge at least 0.3 ns from a rising edge
  of hclk. The hclk view of ``rst_n`` is a two-stage synchronizer followed by
  two flip-flops, as for each domain, so a read must return 1 when its
  address phase is taken from the third hclk edge after ``rst_n`` falls up
  to and including the fourth after it rises, and 0 otherwise.
- ``rst_n`` alone at 11 hclk edges around the set of OVERFLOW, with ``IRQ``
  read through the reset: UNSUPPORTED and OVERFLOW equal in every read, and
  both outcomes seen
- ``rst_n`` alone after an event, with the toggles at 1 and ``IRQ`` cleared:
  no bit set through the reset and after it, ``IRQ_EN`` kept
- ``hrst_n`` alone at 9 hclk edges around the set of OVERFLOW: ``irq`` 0 in
  reset, a write of ``IRQ_EN`` in the last cycle of reset ignored, a read of
  ``IRQ`` in the first cycle after it returning 0, no bit set in the next 400
  hclk cycles, ``IRQ_EN`` and ``CTRL`` at their reset values; the sweep must
  reset both before and after the set

``IRQ`` is read in the hclk cycles that the bench names, and the set is placed
by the read and by ``irq``. The edge at which the toggle flips is inside the
design, so the third-edge latency of the interface specification is not
measured, only its equality with UNSUPPORTED. That equality holds in
simulation, where a synchronizer stage never goes metastable.

Table accesses against the copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ahb`` run ends with a sweep of table accesses across the slot-start
copy. Entry 31 is the only active entry, and its tag is rewritten before each
slot so that it is measured in every slot. ``AVG_SHIFT`` is 0, so each record
equals its own slot's measurement and equal tones give equal records. Two
reference slots without an access give the record with the old root (5) and
with the new root (6), and the number of clk cycles from the tone that closes
symbol 0 to the first tone that has to wait for a half (233). That tone waits
for the half of symbol 0, which is released once the copy and the group of
symbol 0 are done, so any delay of the copy shows there to the cycle.

The sweep then runs 160 slots. In each slot one access is issued a number of
clk cycles after the 16th tone of symbol 0, one cycle more in each slot, so
that the access reaches the table port before the copy, during it and after
it. Even slots write ``+4`` with the new root staged in ``+0``; odd slots read
``+0`` or ``+4``. For every slot the bench checks:

- the report holds the old or the new record and nothing else, and a read
  leaves the old record
- the entry reads back with the written value, and the read returns the old
  value
- the copy is delayed by 0 to 3 cycles, and a write that missed the copy of
  entry 31 (old record) does not delay it
- from the eighth slot after the first delayed one on, a write that reached
  the shadow delays the copy by exactly 3 cycles, and a read by 3 cycles or
  not at all (after the copy has read entry 31)

The copy spends four cycles on each inactive entry (read, wait, capture,
check). An access may start only in the check cycle and then holds the table
for four cycles, so wherever it meets entries 0 to 30 the copy ends three
cycles later. This is the design's table port timing rather than a rule of
the interface specification, and it is what tells an access that waits for
the copy from one that starts while the copy's read is still in flight. The
access crosses the handshake on hclk edges, so it moves through the copy by
one clk cycle per slot only on average. The sweep must see slots before the
copy, writes that reached the shadow with a delay of 3 cycles, and slots
after the last such write.

Register reads against the copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ahb`` run then times ``STATUS`` and ``PERF`` reads against the
handshake as the interface specification gives it edge by edge (Registers).
The bench logs the time of every rising edge of both clocks while a read is
in flight and predicts the hclk cycle in which the read ends, for an answer
at the prompt clk edge, one edge later and two edges later. Where an edge of
one clock falls on an edge of the other, either order is allowed. Each read
starts from an idle handshake, eight hclk cycles after the last one ended,
at the hclk edge that places its request nearest a chosen phase of the clk
period (section The ratio of the two clocks).

- 24 reads with the engine disabled, their requests spread evenly over the
  clk period: each must end at the prompt answer.
- 40 slots set up as in the copy sweep. In each, reads start one clk cycle
  later after the 16th tone of symbol 0 than in the slot before and follow
  each other until 150 clk cycles after that tone, their phases stepping by
  0.618 of the clk period so that any run of reads spreads over it. The
  bench places each read by the clk edge at which the target sees it,
  counted from that tone.

The copy reads entry j at a start edge plus 4 j, and a copy read due in the
cycle after an acknowledge, when the port is in its end state, waits one
cycle, which moves the later reads of that slot. The bench tries every
start edge from 0 to 149 with that rule: exactly one must explain every read
of every slot, with a read that the target sees on the edge of a copy read
ending one clk edge late and every other read ending promptly. Where more
than one start explains the reads after the 40 slots, slots are added, up to
120, until one remains. The run must also see at least 8 reads on a copy
read, and at least one where an answer two edges late would end in another
hclk cycle than one edge late, since only there does the timing tell a lost
cycle apart. In a local run of the ``ahb`` test on the testbench of commit
8608e6c (``runs/status-timing.rst``), start edge 26 explained all 120 reads:
66 prompt, 54 on a copy read, 29 of them where two edges late would show.

At 813.8 ps the copy's wait cannot be seen in a transfer's wait states, and
the rule above is checked in a second pass at 904.2 ps (section The ratio of
the two clocks).

The ratio of the two clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four sweeps of the ``ahb`` run aim at cases that depend on where the edges
of the two clocks fall against each other: the ``STATUS`` reads at the edge
before the ``TONE_WAIT`` set and at the set's edge, the stalls cut by a
disable after 2 and after 3 cycles, the reads through the copy, and the
pipelined reads that meet a busy handshake. Their gaps and counts were
first set in whole cycles for clk at 904.2 ps and hclk at 2.5 ns. They are
now placed from the two periods, and the same testbench reaches its cases at
both periods of clk. From one hclk edge to the next, the phase of the clk
edges moves by 2.5 ns modulo the clk period, 58.6 ps at 813.8 ps and
0.41 ns at 904.2 ps, so the hclk edges of one beat (15 and 6 edges) reach
every phase. The bench knows the time of the last rising edge of each clock
and places each request or write from them:

- the ``TONE_WAIT`` set sweep first measures the set's edge in an
  undisturbed slot, then aims each read at the edge before the set and at
  the set's edge in turn, placing the request in the middle of the clk
  cycle that makes it take ``STATUS`` at the aimed edge, and corrects the
  aim of each read by where the one before landed;
- the disable sweep places the ``CTRL`` write in the middle of a clk cycle,
  first halfway through the undisturbed stall, then for stalls of 1 to 4
  cycles in turn, and corrects its aim by each stall that the disable cut;
- the register reads against the copy spread their phases as above;
- the 24 pipelined series start at phases spread evenly over the clk
  period.

Two of the four cases do not exist at 813.8 ps, by the handshake timing of
the interface specification (Registers), for any phase:

- The acknowledge is taken four clk edges after the request rises, or five
  behind a read of the copy, and the transfer's last cycle follows the first
  hclk edge after it. With the request at hclk edge 0 and the first clk edge
  after it at d (0 < d <= T), one edge more moves the last cycle only where
  an hclk edge falls between d + 4 T and d + 5 T, so only where some k H
  lies between 4 T and 6 T (T is clk's period, H hclk's). At 813.8 ps that
  range is 3.26 to 4.88 ns and holds no multiple of 2.5 ns, so a read behind
  a copy read ends in the same hclk cycle as a prompt one.
- The clk side drops its acknowledge at most three clk periods after the
  request falls, 2.44 ns at 813.8 ps, before the next hclk edge, so a read
  issued back to back always finds the handshake idle. A busy handshake
  needs 3 T > H, clk slower than 833.3 ps.

At the design's period the bench therefore checks what the timing allows:
every read through the copy must end as predicted, no read may be placed
where a late answer would show, and every start of the copy then explains
the reads, 150 of 150; every pipelined read must be answered as from an idle
handshake. Then, with the engine disabled and both handshakes idle, the run
changes clk to 904.2 ps, where both cases exist, runs the register reads
against the copy and the pipelined reads again with their original checks
(one start exactly, at least 8 reads on a copy read, both an idle and a busy
handshake), and returns clk to the design's period for the rest of the run
and its case. The second pass is part of the ``ahb`` run because the sign-off
runs every bench run at the design's period and allows twelve runs. Where
the design's period shows both cases, as at 904.2 ps, no second pass is
made.

Every changed check was seen to fail once. Each sweep's reach check failed
on a copy of the testbench that aimed it at one case only (the set sweep at
the edge before the set, the disable sweep at stalls of 1 and 4 cycles,
every read at phase 0.25 at 904.2 ps, every pipelined series at phase 0.05
at 904.2 ps). At 813.8 ps, a copy of the RTL whose handshake drops busy one
clk edge later failed with ``pipelined reads: a read met a busy handshake
that the two periods rule out``, and a copy whose ``STATUS`` answer waits
for the whole copy read failed with ``status timing: 0 of 150 starts of the
copy explain the reads' wait states, all expected``. Copies of the RTL that
set ``TONE_WAIT`` one edge late or take ``ACTIVE`` a cycle old failed the
set and disable sweeps at both periods.

========================== =======================================================
Run                        Result
========================== =======================================================
``func-3-0``, 813.8 ps     sign-off ``--only
                           lock,design,bench,coverage,mutants,faults``: lock 2 of
                           2, design 14 of 14, bench 16 of 16, coverage 3 of 3,
                           mutants 2 of 2, faults 8 of 8, each PASS;
                           ``bench_group_cycles`` 1,892, ``rtl_simulation_s`` 7.8
twelve runs at 904.2 ps    12 BENCH PASS, no error, built as the sign-off builds
                           them, with ``+period_ns=0.9042``
``ahb`` at 813.8 ps        set sweep 18 reads at the edge before the set and 18
                           at its edge; stalls of 1, 2, 3, 4 and 30 cycles cut 5,
                           6, 6, 6 and 1 times; 87 reads through the copy, none
                           where a late answer shows; 48 pipelined reads, all
                           from an idle handshake; second pass at 904.2 ps: copy
                           from clk edge 26 after 43 slots (119 reads, 20 one
                           edge late), 43 idle and 5 busy; BENCH PASS
``ahb`` at 904.2 ps        copy from clk edge 26 after 40 slots (109 reads, 22
                           one edge late), 43 idle and 5 busy, no second pass;
                           BENCH PASS
========================== =======================================================

In ``func-3-0`` coverage reached 98.7% of lines (1,651 of 1,672) and 98.0%
of branches (735 of 750). The mutant draw caught 28 of 30 over all modules
(bar 26) and 19 of 20 in control logic (bar 14), with the three survivors of
release 2.0 (section Survivors without a difference at the ports). The
four-state runs at 813.8 ps are described in section Four-state runs, and
the gate-level runs at that period are those of the closing run (section The
RTL freeze of release 3.0).

The placement rests on the interface's handshake timing, and the bench
checks the result of each placement rather than trusting it: a read that
lands elsewhere is judged by its own logged edges. The second pass runs at a
fixed 904.2 ps rather than a period derived from the ratio rule. The
``IRQ_SET`` sweep against the UNSUPPORTED event was left as it was. It
reaches its cases at 813.8 and 904.2 ps with the frozen RTL, but not at
every period between, and whether it reaches them depends on the RTL as well
(section Known weaknesses).

The RTL freeze of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench was locked as it stood after run ``func-3-0`` and was not
edited for the RTL timing changes of release 3.0. The RTL was frozen at
commit 47cab60, and run ``freeze-3-0`` (``signoff run
signoff/greenockite.toml --only lock,design,bench,coverage,mutants,faults``
on a clean clone of that commit) judged it at 813.8 ps:

=============== ==============================================================
Item            ``freeze-3-0``
=============== ==============================================================
bench           16 of 16, ``bench_group_cycles`` 1,892 (bound 1,910)
coverage        98.9% of lines (1,665 of 1,684) and 98.1% of branches (742
                of 756)
mutants         28 of 30 over all modules (bar 26) and 19 of 20 in control
                logic (bar 14), with the three survivors of release 2.0
faults          the eight planted faults caught, 8 of 8
=============== ==============================================================

The RTL diff of release 3.0 was read against the survivors' arguments
(section Survivors without a difference at the ports), and it leaves the
logic they rest on as it was.

The report port's new structure (``report_tx`` with two prepared words, and
``report_ready`` selecting between holding and the prepared word at each
port register) had no test of its own at the freeze, since the testbench is
locked; it has since got a unit test (section Unit test of the report
unit). The report monitor's existing checks judge it in every run: each accepted word
against the expected one, the framing, valid, data and last held until the
transfer, and the outputs at 0 in reset. Five runs stall the report stream
at random:

================================================ ====================
Run                                              ``+report_stall``
================================================ ====================
``combs``, ``+seed=2``                           30%
``sizes``, ``+seed=4``                           30%
``overdrive``, ``+seed=6``                       40%
``edges``, ``+seed=5``                           50%
``table``, ``+seed=3``                           85%
================================================ ====================

In the other seven runs ``report_ready`` is 1 except where a directed test
holds it low. The ``resets`` run holds a report on offer through a reset of
either domain, and the ``ahb`` run holds the last word of each report of the
``IRQ.REPORT`` clear sweep before it takes it. Every run passed in
``freeze-3-0``.

The closing run ``closing-11`` runs the twelve runs on each level's
synthesized and final netlists, with no delays, from three random starts
and from all ones (sign-off check ``gatesim``):
PASS on both levels, 24 of 24 items each (the twelve runs on the synthesized and on the final netlist, from three random starts and from all ones).

Review findings
~~~~~~~~~~~~~~~

======= ============================================================
Finding Run
======= ============================================================
R1      ``sizes``: 64, 256 and 1,024 points against the model
R2      ``table``; ``ahb`` has a 24-tone entry beside a measured one
R3      ``sizes``: a 1,024-point group followed by a 64-point group
R4      ``combs``: eight resources on cyclic shifts 0 to 7
R5      ``combs``; the directed tests also use 36 tones with ``N_ZC`` 31
R10     ``resets``: each reset in each hclk cycle of a table write
R11     ``resets``: ``hrst_n`` alone in mid-slot and after a report is
        offered
R12     ``edges`` and ``overdrive``
R13     ``edges``: a band from tone 100 and a dropped tone
L1, L3  ``table``
L2      ``edges``
L4      ``sizes``
L5      ``ahb`` and ``table``
L6      every run: outputs change only at rising edges of their clock
======= ============================================================

Group period
------------

``group_cycles`` is the longest interval between the completions of
consecutive groups after the first, over back-to-back 1,024-point groups with
the tone buffer always ready. The design measures it in ``PERF``, and the
workload run reads it twice.

The case ``workload`` runs 28 groups of 1,024 points, 14 in each of two
symbols, so its groups never wait for tones. ``PERF`` is read after the case.

The run then programs four resources of 1,020 tones on comb 2 (170 resource
blocks, ``N_ZC`` 1,019, 1,024 points) on symbols 0 to 3, 4 to 7, 8 to 11 and
12 to 13, with one branch, so that every symbol carries exactly one group. It
enables the engine again, which clears ``PERF``, and streams the 14 symbols
back to back, 1,020 tones each, with ``LAST_TONE`` closing each symbol,
followed by the first symbols of the next slot. A symbol arrives in 1,020
cycles while a group takes longer, so the read side always has a closed
symbol waiting. ``PERF`` must then count 14 groups.

The same period is also measured at the tone port. Once both halves are full,
the tone writer stops at each symbol until the read side releases the half of
the symbol two before, which happens when that symbol's group has been
descrambled. Every group passes through the same steps (descramble, wait for
the buffer, transform, accumulate), so in this steady state the intervals
between releases equal those between completions. Intervals across the slot
end and the first interval, which includes the filling of the buffer, are
left out. At least 8 intervals must be measured, and the longest must agree
with ``PERF`` within 5%.

The run prints the larger of the two ``PERF`` readings as
``FIGURE group_cycles``.

Four-state runs
---------------

The sign-off runs the testbench in Verilator, in two states.
``make bench-four-state`` runs the same twelve runs in the project's
four-state simulator, with the kit's cell model for the clock gate and the
own macro models. Every run ended with BENCH PASS at commit 77a5668 and the
testbench of that time, and again with the RTL of that commit and the
testbench of commit 8608e6c.

At 813.8 ps, on release 3.0's frozen RTL (commit 47cab60), six of the twelve
runs failed: the last word of every report of 8 records was offered unknown
(``combs``, ``table``, ``ahb``, ``resets``). ``report_tx`` selected that
word with an index evaluated at 32 bits, which word 16 took below the
vector; the two-state simulator masks such a select into the vector, and so
passed. After the index was taken in four bits (closing record
``closing-11``, section After the closing run), all twelve four-state runs
pass at 813.8 ps. Since then ``make ci``, the test command, runs them as its
second step and fails if any run ends without BENCH PASS.

The macro models invert their output in every cycle without a read, since
the macros leave it undefined there. In two states a design that used such an
output would otherwise see the last word read, and pass.

Unit test of the report unit
----------------------------

``tests/report_tx/report_tx_tb.sv`` drives ``report_tx`` alone. A producer
hands off 400 reports of 0 to 8 records with random header and record
words, keeps each until ``rep_taken`` and leaves 1 to 6 cycles between them;
the engine enable drops for 1 to 12 cycles every 20 to 300 cycles; and
``report_ready`` is held low at random in 0, 30, 50 or 85% of cycles, or
alternates every cycle (``+stall=101``). Each cycle it checks every accepted
word and its ``report_last`` against the handed-off report, that a word on
offer and not taken holds, that no header is offered after a cycle with the
engine inactive, that a waiting report is dropped in the next cycle while
the engine is inactive and its header offered in the next cycle while it is
active, that a report streams without a gap while ``report_ready`` is 1,
that ``report_done`` follows the last word's acceptance by one cycle, and
that no control bit or offered word is unknown. Each run ends with
``REPORT_TX PASS`` or ``REPORT_TX FAIL``.

``make report-test`` runs the five patterns in Verilator and then ten
mutants of ``rtl/report_tx.sv``, each a one-line change (the prepared entry
taken without the registered acceptance, the record index one off, data
taken without ``report_ready``, no drop, the last record word invalid, an
acceptance without valid, a header while inactive, ``report_done`` without
``report_ready``, a header that waits for ``report_ready``, and a report of
one record with no last word), and fails unless every mutant fails at least
one pattern. ``make report-test-four-state`` runs the five patterns in the
four-state simulator. Both are part of ``make ci``. On the report unit of
commit 01a692a, unchanged since, the five patterns passed in both
simulators and all ten mutants were killed, each at one pattern or more;
the report unit of commit 47cab60 failed all five patterns in four states
(word 16 of 8-record reports unknown) and passed them in Verilator.

Runs at LANES = 3
-----------------

The specification accepts 1 to 3 descrambler lanes. The sign-off and
``make bench-four-state`` build the design at its default of 2 lanes, where
the descrambler's three-lane word assembly (the ``g_pack`` branch taken
where ``4 % LANES`` is not 0) and the phase recursion's three-lane step
(``zc_phase``, ``g_step`` for ``LANES == 3``) are not elaborated.

``make lanes-test``, part of ``make ci``, runs the testbench's twelve runs
in the four-state simulator with the design at ``LANES`` = 3. The
testbench is left as it is: ``tests/lanes/bench_lanes.sv`` is a second top
whose ``defparam`` sets ``greenockite_tb.dut.LANES``. The target then runs
eleven one-line changes of the code that only three lanes elaborate, each
on its own copy of the RTL through the same twelve runs, and
``tests/lanes/lanes.py`` judges every log:

- every run passes but the one listed miss below, which must fail with its
  listed error and no other;
- each of the ten mutants fails at least one run: the slot written at
  ``offset == total`` (the change above), ``full`` at a level of five, one
  spill more, the spill taken one position early, one arriving sample
  less, no word sent while ``ending``, ``fill`` kept after a last sample
  that leaves the word short, the phase increment's step ``c*L*L = 9c``
  made ``5c`` or ``8c``, and a carry term lost in that step's adder;
- the eleventh change, the queue taking one lane more (``<= LANES``), is
  argued to change no output and must fail no run. It alters only queue
  position ``spill_count + 3``; a slot takes position ``offset`` only below
  ``total = spill_count + arriving``, at most ``spill_count + 3``, and a
  spill register takes position ``4 - fill + index`` only where it lies
  below ``total``, which is what the next cycle's ``spill_count`` covers, so
  that position is never read.

In run ``lanes-1`` (run table) the eleven runs other than ``ahb`` passed,
all ten mutants were killed and the equivalent change passed every run.
The change ``offset[2:0] <= total`` failed eleven of the twelve runs:
after a group's last sample it writes lane 0's current output into the
first free slot of each following word, where zeros belong up to the
transform size (``workload``, whose groups of 1,020 tones leave one such
word, passed). ``fill`` kept after a short last word failed only the two
``sizes`` runs. The workload's group period at three lanes was 1,885
cycles (1,892 at two), within the target of 2,700; what sets it at three
lanes was not analysed.

The fourth slot of ``sizes`` runs groups of 39, 42, 45, 135, 513 and 1,023
tones (reference model, Cases). It is the only place where a group's last
word is partly zero: every other group of the cases has a multiple of four
tones (read from the reference model's groups of each case), as have the
directed tests' 36-tone and 1,020-tone resources. Without that slot the
mutant that keeps ``fill`` after a short last word passes every run. The
slot also reaches the two-lane word assembly's short last word: with
``emit`` taken without ``sample_last`` in the two-lane branch, both
``sizes`` runs fail in four states at ``LANES`` = 2, and with the
``sizes`` case of commit cd50408, which lacks the slot, both pass (runs
outside ``make ci``). With the slot, ``signoff run signoff/greenockite.toml
--only lock,design,bench,coverage,mutants,faults`` passed every item (run
``function-sizes``: bench 16 of 16 items, ``bench_group_cycles`` 1,892,
coverage 98.9% and 98.1%, mutants 28 of 30 and 19 of 20 with the three
survivors of section Mutants, faults 8 of 8).

The listed miss is the ``ahb`` run. At 904.2 ps its status-timing sweep
ran its forty planned slots and the eighty slots it may add, and ended with
two starts of the slot copy, at clk edges 22 and 26 after the anchor (both
printed by a diagnostic copy of the testbench, not committed), that each
explain all 317 reads, where it requires exactly one (``2 starts of
the copy explain the reads' wait states, one expected``). The sweep places
its reads by phase; only a read seen at edge 22 whose prompt and late ends
fall in different hclk cycles tells the two starts apart, and none was
placed there. Every read was explained by the handshake timing that the
interface specification gives, with either start. The testbench is locked,
so the sweep is left as it is, and ``lanes-test`` also runs the ``ahb`` run
on a copy of the testbench with ``tests/lanes/aimed_sweep.patch`` applied:
each added slot first issues one read at once, aimed by feedback at the
lowest start that still explains every read. That run must pass; in
``lanes-1`` it ended after 53 slots with the copy from clk edge 26, the
start that the locked testbench finds at two lanes, and BENCH PASS.

Not done at ``LANES`` = 3: the two-state runs in Verilator, coverage, the
sign-off's mutant draw, synthesis or layout, and any run at ``LANES`` = 1.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic. In
the run ``signoff-2`` 26 of 30 and 17 of 20 were caught (bars 26 and 14).
Two earlier survivors were answered with better tests: a comb-4 resource at
the last shadow position with a window of an odd number of blocks, and table
accesses timed into the slot-start copy. Four more were answered since:

============================================ ===================================
Former survivor                              Caught by
============================================ ===================================
``zc_phase``: bit 4 of lane 1's first phase  both ``sizes`` runs, slot 2 (see
stuck at 0                                   below)
``group_sequencer``: ``!scan_uses_port``     the ``ahb`` run, copy sweep
stuck at 0 (``scan_uses_port`` taken as 0)
``reset_sync``: ``u_reset_view.meta`` stuck  the ``resets`` run, ``HSTATUS`` at
at 1                                         each edge of ``rst_n``
``group_sequencer``: the compare of          the ``ahb`` run, register reads
``scan_state`` with ``SCAN_READ`` stuck at   against the copy
0 in the table port's next state
============================================ ===================================

With these tests, a run of ``signoff run signoff/greenockite.toml --only
bench,coverage,mutants`` (run ``status-timing``, same draw, on the RTL of
commit 77a5668) caught 28 of 30 and 19 of 20, with one more mutant of the
control draw proved equivalent and one set aside by the sign-off's rule. On
the release 2.0 RTL (working tree of 2026-12-25), the run ``rtl-2.0`` of
``signoff run signoff/greenockite.toml --only coverage,mutants`` passed
coverage (3 of 3 items) and mutants (2 of 2 items). It caught 28 of 30 and
19 of 20, with one more control mutant proved equivalent and one mutant of
each draw set aside. Before that, 17 drawn mutants of all modules and 105 of
the control logic were set aside by the sign-off's rule and redrawn. The
bench of the same tree (``--only lock,design,bench``) passed 16 of 16 items
with ``bench_group_cycles`` 1,892.
The three survivors below remain in both mutant runs. Each changes no
output, as argued in full after the table.

============================================ ===================================
Survivor                                     Status
============================================ ===================================
``sequencer_derive``: ``state[2]`` stuck at  equivalent
1 in the compare that shifts ``phase_step``
``sync_cell``: ``u_report_sync.stage1``      equivalent from the start that
inverted                                     the mutant runs use
``group_sequencer``: ``stop`` stuck at 0 in  equivalent
the load of ``tf_buffer``
============================================ ===================================

Answered survivors
~~~~~~~~~~~~~~~~~~

``zc_phase``, bit 4 of lane 1's first phase operand stuck at 0. The stuck
bit removes 16 (in 2^32 of a turn) from the sum that forms lane 1's next
phase whenever that bit of the operand is set, in the setup, in the rounding
step and in every advance, so the error grows along a group. With the
mutant's arithmetic put into the model, it moved sine indices in the earlier
cases only in 1,024-point groups, where a few descrambled tones that are off
by one sine step are lost in the scaling of five stages, and no report
changed. ``sizes`` now has a third slot with a strong 216-tone band on comb
2 (``N_ZC`` 211, root 182, 256 points) whose phase at sequence index 141, a
lane 1 tone, lies 23 in 2^32 of a turn above a rounding boundary of the sine
index. The mutant's error there is 640, the index drops by one, and the
slot's average changes (0015c99d against 0015c9b7 from the model), in the
run with and the run without back-pressure. The generator checks that the
phase stays within 32 of the boundary.

``group_sequencer``, ``scan_uses_port`` taken as 0 where the table port
decides whether a configuration access may start. The access then starts in
the wait or capture cycle of the copy's read instead of waiting for the
check cycle. The table macro returns its data in the cycle after the read,
so the copy still captures the entry it read and the access gets its own
data: no report or read value changes, only the timing. The copy then loses
one or two cycles where the design loses three, and the copy sweep fails on
that in most of its slots inside the copy (92 errors in the ``ahb`` run
with the mutant, none without).

``reset_sync``, ``u_reset_view.meta`` stuck at 1. The hclk view of the clk
domain's reset ends one hclk cycle early, still after the clk domain has
left reset. In the ``resets`` run the ``HSTATUS`` read taken at the fourth
hclk edge after ``rst_n`` rises returns 0 with the mutant.

``group_sequencer``, ``scan_state == SCAN_READ`` stuck at 0 in the next
state of the table port. Only the port's state register sees the stuck
condition; the copy's read, ``cfg_ack`` and ``cfg_rdata`` are decided as in
the design. A ``STATUS`` or ``PERF`` read that the port sees in the cycle in
which the copy starts a read sends the port to its end state without an
acknowledge, back to idle, and is answered two clk edges after the prompt
one instead of one. Its value is the same, since no field of ``STATUS`` or
``PERF`` changes in those cycles of a copy, and the copy is not delayed. The
read's wait states change where an hclk edge falls between the two answers.
The register reads against the copy predict every read's last hclk cycle and
fail there; in a local run of the ``ahb`` test with the mutant written into
the RTL, no start edge of the copy explained the reads and the run ended
with ``BENCH FAIL``, and the sign-off's run ``status-timing`` counts the
mutant caught by the ``ahb`` run.

Survivors without a difference at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sequencer_derive``, ``state[2]`` stuck at 1 in the compare that selects
the shift of ``phase_step``. The compare then reads the state as
``{1, state[1:0]}`` and matches ``DIVIDE`` (110) and ``SPAN`` (010), and no
other state, since 111 is never entered. Nothing else uses this compare, so
the state sequence, ``remainder``, ``step``, ``done`` and the other outputs
of the derivation are as in the design. The mutant only adds one shift of
``phase_step`` in the ``SPAN`` cycle of every derivation, with a bit formed
from the previous derivation's remainder and candidate. The sequencer reads
``phase_step`` (its ``derive_c``) in two places only: in ``SCAN_MATCH``,
where it is compared with the set records, and in ``SCAN_WRITE``, where a
new set takes it. Both follow ``derive_done`` of a derivation that was not
unsupported, and such a derivation always ends with all 32 ``DIVIDE``
cycles after its ``SPAN`` cycle, because ``done`` is given when ``step``,
cleared in ``ROOT``, reaches 31. Each ``DIVIDE`` cycle shifts in one
quotient bit computed from ``remainder`` and ``candidate``, which the mutant
does not touch, so after the 32nd cycle every bit of ``phase_step`` equals
the design's. Between ``done`` and the next start the derivation stays in
``IDLE`` and ``phase_step`` holds, and the next start comes from the check
of a later entry, after the value has been used. A derivation that ends as
unsupported in ``CHECK`` or ``ROOT`` leaves a different ``phase_step``, but
``SCAN_WRITE`` does not use it for an unsupported resource, and the next
derivation that is used replaces all 32 bits. A disable or reset returns the
derivation and the copy to ``IDLE`` without a use. ``derive_c`` is therefore
equal in every cycle in which it is read, and so is every output.

``sync_cell``, ``u_report_sync.stage1`` inverted. The inversion lies between
the two stages. Counting hclk edges from power-up, the mutant's
``report_toggle_sync`` is the complement of the design's from the first
edge on, and ``report_toggle_seen``, which copies it, from the second edge
on. ``report_event`` depends only on whether the two differ, so from the
second edge on it is equal in every cycle, and nothing else reads either
signal. In the cycle between the first and the second edge, exactly one of
design and mutant has ``report_event`` (unless ``clk_in_reset`` masks it),
which can set ``IRQ.REPORT`` and ``irq`` at the second edge. The mutant runs
start with every flip-flop at 1. ``IRQ.REPORT`` is then already set and
``irq`` already 1 in both, so the extra event changes nothing, and
``hrst_n``, asserted 0.1 ns into every run, clears both at the third edge.
From that start, with ``hrst_n`` low from power-up and no transfer before
the hclk domain has left reset, as the interface specification requires,
every output is equal in every cycle. From another start the difference is
confined to ``IRQ.REPORT`` and ``irq`` from the second hclk edge until the
hclk domain is first reset, where the design's own values are not defined
either.

``group_sequencer``, ``stop`` stuck at 0 in the load of ``tf_buffer``. In a
cycle in which ``stop`` is 1 and ``tf_launch`` is 1, the mutant loads
``waiting_buffer`` into ``tf_buffer``, where the design keeps the old value.
Every other register, ``tf_busy`` and ``transform_waiting`` included, is
updated as in the design. ``tf_buffer`` is read in two places: by the
sequencer through ``result_buffer``, which ``acc_buffer`` takes only when
``tf_busy`` and ``tf_done`` are 1, and by the transform, which copies it into
``source`` in every cycle in which it is not running and reads ``source``
only while running. After the cycle in which the two differ, ``tf_busy`` is
0 (cleared by ``stop``) and the transform is not running (it stops on the
same reset or disable). ``tf_busy`` is set again only by a ``tf_launch``
without ``stop``, and in that cycle both load ``tf_buffer`` from the same
``waiting_buffer`` and raise ``tf_start``. The transform starts on the next
edge and takes ``source`` from ``tf_buffer`` at that edge, by then equal.
Until then neither reader uses the value, and ``tf_buffer`` is not a port,
so every output is equal.


Overflow interrupt on release 1.1
---------------------------------

``IRQ`` bit 2 was added in release 1.1, where the RTL and testbench changes
were patches applied to a copy of the release 1.0.1 sources. The testbench of
release 2.0 is that patched testbench unchanged, and its RTL differs from the
patched RTL only in the macro clock gates. The runs below were made on
release 1.1, in a local build of its patched sources. The figures of the
sweeps are those of the Verilator runs and were the same in four states.

=============================================== =============== ===============
Run                                             Verilator       four states
=============================================== =============== ===============
the twelve runs of the release 1.1 level        12 BENCH PASS   12 BENCH PASS
the same, through the sign-off's ``design`` and PASS, PASS      not run
``bench`` checks
the twelve runs of release 1.0.1, unpatched     12 BENCH PASS   not run
=============================================== =============== ===============

The model's self-tests passed (17 of 17), including the test of the
OVERFLOW bit and the check that the cases in ``tests/cases`` regenerate byte
for byte.

In the ``ahb`` run OVERFLOW was set 161 or 162 hclk cycles after the 16th
tone of symbol 0, in the same read as UNSUPPORTED. The clear sweep ended
before the set 6 times, in its cycle 2 times and after it 6 times; the
disable left the event 5 times and dropped it 7 times. In the ``resets`` run
``rst_n`` left it 5 times and dropped it 6, and ``hrst_n`` fell after the set
3 times and before it 6 times.

Mutants of the interrupt logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant below was written by hand into a copy of the patched RTL of
release 1.1, and the twelve runs of that level were run on it in Verilator.
A mutant is caught when a run ends with ``BENCH FAIL``.

=============================================== ==================================
Mutant                                          Caught by
=============================================== ==================================
``group_sequencer``: ``overflow_found`` always  ``ahb`` (``IRQ`` after a slot of 9
0                                               entries) and ``resets``
``group_sequencer``: ``overflow_found`` from    ``ahb`` (poll of the case after a
the unsupported flag instead of the overflow    slot of 9 supported entries timed
flag                                            out)
``ahb_regs``: bit 2 not cleared by a write of 1 ``ahb`` and ``resets``
``ahb_regs``: ``IRQ_EN`` bit 2 ignored, so      ``ahb`` (``irq`` at the edges of the
OVERFLOW always raises ``irq``                  ``IRQ_EN`` writes)
``ahb_regs``: ``IRQ_EN`` bit 2 not stored       ``ahb`` (reset and register checks)
                                                and ``resets``
``ahb_regs``: a clear of bit 2 wins over a set  ``ahb`` (clear in the set's cycle)
in the same cycle
``ahb_regs``: bit 2 not cleared by ``hrst_n``   ``resets`` (first read after
                                                ``hrst_n``)
``greenockite``: OVERFLOW event not masked      ``resets`` (``rst_n`` alone: OVERFLOW
while the clk domain is in reset                without UNSUPPORTED)
``greenockite``: OVERFLOW toggle flipped one    ``ahb`` (OVERFLOW one hclk cycle
clk cycle late                                  after UNSUPPORTED)
``greenockite``: OVERFLOW toggle without reset  not in Verilator (all twelve runs
                                                pass); in four states the ``table``,
                                                ``ahb`` and ``resets`` runs fail on
                                                an unknown ``IRQ`` read and ``irq``
=============================================== ==================================

The toggle without reset starts unknown in four states and stays so, which
the ``IRQ`` reads show from the first one. In two states it starts at a
random value, and the synchronizer and held value follow it without an
event. By the timing of the reset synchronizers, the design's own reset of
the toggle reaches the register file only once the clk domain is seen in
reset, where the event is masked, so leaving it out should change no output
in two states. This is reasoned from the RTL and not proved, and the mutant
stays a survivor of the two-state runs.


IRQ_SET and TONE_WAIT
---------------------

Release 2.1 added ``IRQ_SET`` and ``STATUS.TONE_WAIT`` as a patch on a copy of
the release 2.0 RTL, with its testbench as a patch on a copy of the release
2.0 testbench. Release 3.0 applies both patches in ``rtl/`` and ``tb/``, so
the tests below are part of the base testbench. The patched testbench keeps
every check of release 2.0 and changes four of them: 0x0018 leaves the list of unlisted addresses
(0x0028 takes its place), the transfer held during an ERROR uses 0x001C,
``STATUS`` is compared on bits 19:0 wherever bits 18:0 were, and ``IRQ`` is
read back as 0 after the ``HSIZE`` and unlisted-address errors. The new checks
follow the interface specification (Registers, Where requests meet, Resets).

Tests
~~~~~

The ``ahb`` run adds, after the overflow tests:

- each bit of ``IRQ_SET`` with its own enable and with the other two: ``IRQ``
  read in every hclk cycle around the write, where each read must give the
  bit as it stands after the edge of its address phase, so that the read in
  the write's data phase sees it set and the one before does not; ``irq``
  rising at the write's edge, or not at all while masked and then at the edge
  of the ``IRQ_EN`` write; a second set leaving the bit set; a clear of the
  bit with ``irq`` falling at its edge
- bits 31:3 of ``IRQ_SET`` ignored, bits 2 and 0 and then all bits set
  together, and ``IRQ_SET`` read as 0 with OKAY and no wait state while
  ``IRQ`` is 7
- ERROR for every ``HSIZE`` other than 2 at 0x0018, for 0x0019 to 0x001B and
  for 0x001C, each written with all ones, and ``IRQ`` still 0 after them; a
  read of ``IRQ`` in the data phase of a set; a read of ``IRQ_SET`` held
  behind an ERROR at 0x001C
- ``IRQ_SET`` swept over the hclk edge at which a slot sets UNSUPPORTED. Every
  tag holds the measured resource and an unsupported 24-tone entry, and
  ``IRQ_EN`` holds UNSUPPORTED alone. A reference slot gives that edge from
  the 16th tone of symbol 0, and 20 slots then end an ``IRQ_SET`` write from
  2 hclk edges before to 2 after it. Even slots set OVERFLOW, which the slot
  never sets: ``IRQ`` must read 7 after the report and ``irq`` must rise at the
  event's own edge, which places the write before, at or after it. Odd slots
  set UNSUPPORTED itself: ``IRQ`` must read 3 and ``irq`` rise no later than
  the write's edge. The sweep must see writes before, at and after the
  event's edge.
- an ``IRQ_SET`` write while ``rst_n`` holds the clk domain: OKAY with no wait
  state, and the bit set
- ``TONE_WAIT`` 1 with the engine disabled after the 44 slots of the
  saturation test, and every ``STATUS`` field 0 once ``rst_n`` alone has
  reset the clk domain
- the ``TONE_WAIT`` tests below

For ``TONE_WAIT`` every tag holds a 36-tone resource in symbol 4 and an
unsupported entry, so that ``UNSUPPORTED`` is 1 after each slot. Each slot
starts from an enable. Symbols 0 to 3 are sent 300 clk cycles apart, so no
tone waits, and ``STATUS`` must then read ``TONE_WAIT`` 0. Symbols 4 to 13
follow back to back from a logged clk edge, and the writer stops for the
half of symbol 4 while its group runs. The bench logs the time of every
rising edge of both clocks and, just after each falling edge of clk,
``tone_valid`` and ``tone_ready``. It predicts the clk edge after which a
``STATUS`` read takes its fields from the handshake rule of the interface
specification (Registers), the third clk edge after the hclk edge at which
the request rises. Where an edge of one clock falls on an edge of the other,
either order is allowed, and a read whose expected value depends on that
order is not judged.

- 36 slots with one ``STATUS`` read each, whose delay is steered towards the
  edge before the set and the set's own edge. Every judged read must give
  ``TONE_WAIT`` as set at the second clk edge after the first cycle with
  ``tone_valid`` 1 and ``tone_ready`` 0, and the reads must include one taken
  at the edge before the set and one at the set's edge. ``TONE_WAIT`` must
  be 1 after the slot.
- 24 slots with ``ENABLE`` written 0 at a steered delay around the first
  waiting tone. ``ACTIVE`` falls at a clk edge k and ``tone_ready`` is 1 from
  edge k + 1 on (interface specification, Tone stream), so a stall of L
  cycles cut by the disable held a tone with ``ACTIVE`` still 1 after the
  next edge only where L is 3 or more. ``STATUS`` must give ``TONE_WAIT`` by
  that rule once ``ACTIVE`` is 0, and again 100 hclk cycles later. The sweep
  must see stalls of 2 and of 3 cycles.
- every enable of those 60 slots, with ``STATUS`` read back to back through
  the rise: a read with ``SLOT`` and ``UNSUPPORTED`` restarted must show
  ``TONE_WAIT`` 0, and one with the old counts the old ``TONE_WAIT``
- 296 tones of symbol 5 offered back to back while ``ENABLE`` is written 1
  after the 40th: a ``STATUS`` read must show ``ACTIVE`` before the last tone
  is offered, no tone may wait, and ``TONE_WAIT`` must stay 0
- ``rst_n`` alone with ``ENABLE`` 0 and ``TONE_WAIT`` 1, a tone offered once the
  clk domain is held in reset and held in the first cycle after it, while the
  engine is off: every ``STATUS`` field 0 afterwards

The ``resets`` run adds, at the minimum reset length, after its release 2.0
tests:

- after ``rst_n`` alone in mid-traffic, ``TONE_WAIT`` 0 once the engine is
  back (the reset and the new enable both clear it there, so the ``ahb`` run
  checks the reset with the engine disabled)
- ``hrst_n`` alone in mid-slot: ``TONE_WAIT`` read before the slot must be 1
  and must read the same after the reset, with ``ACTIVE`` 0
- both resets together: every ``STATUS`` field 0
- ``rst_n`` alone in mid-slot with OVERFLOW set by ``IRQ_SET`` and enabled: a
  further ``IRQ_SET`` write during the reset answered OKAY without wait
  state, ``irq`` 1 through the reset, both bits and ``IRQ_EN`` kept after it
- ``hrst_n`` alone in mid-slot after ``IRQ_SET`` of all bits: ``irq`` 0 in
  reset, an ``IRQ_SET`` write during the reset and one in its last cycle
  ignored, one in the first cycle after it taken, ``IRQ_EN`` at 0
- ``rst_n`` alone while a held report stops the tone stream: ``TONE_WAIT`` 1
  before, every ``STATUS`` field as after an enable once the engine is back
- then the case ``set_and_wait`` (described with the reference model), with
  ``IRQ`` and ``STATUS`` on bits 19:0 after each slot as the model gives them

A read that follows the ``ENABLE`` write is taken at least five clk edges
after ``ACTIVE`` rises, because the request crosses the same way as the
enable and starts two hclk edges after the write ends. The one clk cycle in
which ``ACTIVE`` is 1 with the old counts is therefore out of reach of the
bus, and no read saw it in the runs below. The edge
of the clear is checked against ``SLOT`` and ``UNSUPPORTED`` around it and by
the tones offered over the enable, not to the cycle. A clear one edge late was
planted and not caught (Faults planted under the sign-off, below).

Runs
~~~~

Every run below was made at release 2.1, on the working tree, with the
patched sources and the ECO design description of that release (commit
624f872 holds them). The sign-off runs are ``signoff run signoff/greenockite_eco.toml --only
lock,design,bench,coverage,mutants``, and the review draws ``signoff run
signoff/greenockite_eco.toml --only mutants --seed 2``, each into its own
folder.

=============================== ==============================================
Run                             Result
=============================== ==============================================
sign-off ``eco21-4``, the       lock 2 of 2, design 14 of 14, bench 16 of 16,
testbench as delivered, with    coverage 3 of 3, mutants 2 of 2, each PASS,
the tests for the review draw   ``bench_group_cycles`` 1,892
review draw ``eco21-seed2-2``,  mutants 2 of 2 PASS, 28 of 30 (bar 26) and
the same testbench              19 of 20 (bar 14)
review draw ``seed2_before``,   ``FAIL mutants 1 of 2 items passed``, 25 of 30
testbench of ``eco21-3``        (bar 26) and 19 of 20 (bar 14)
sign-off ``eco21-3``, the       lock 2 of 2, design 14 of 14, bench 16 of 16,
testbench without the tests for coverage 3 of 3, mutants 2 of 2, each PASS
the review draw
sign-off ``eco21-2``, testbench the same verdicts, coverage and mutant
differing in two comments and   figures, ``bench_group_cycles`` 1,892
an unused log array
sign-off ``eco21-1``, testbench the same verdicts, coverage and mutant
without the tones offered over  figures, ``bench_group_cycles`` 1,892
the enable
faults ``faults-trial``, the    ``PASS faults 8 of 8 items passed``, each fault
eight listed faults             caught by the ``ahb`` run
faults ``faults-late``, the     ``FAIL faults 0 of 1 items passed``: no item of
clear one edge late alone       the bench went from pass to fail
``make model-test``             19 passed, 0 failed
=============================== ==============================================

In ``eco21-4`` the twelve runs took 7.8 s of simulation together
(``rtl_simulation_s`` 7.778), within the 40 s that the bench entry allows,
with ``bench_group_cycles`` 1,892 as on release 2.0. Coverage reached 98.7%
of lines (1,651 of 1,672) and 98.0% of branches (735 of 750), and every line
and branch of the release 2.1 logic was reached. The lines and branches not
reached all lie outside it. In ``eco21-3`` the runs took 7.6 s, and coverage
was the same but for one branch (734 of 750).

The four-state runs (``make bench-four-state``) and gate-level runs were not
made for release 2.1.

In the ``ahb`` run of the local runs on the delivered testbench, the first tone of the ``TONE_WAIT`` slots waited at the 41st clk
edge after the logged edge, for 55 cycles. Of the 36 reads of the set sweep,
20 were taken at the set's edge, 2 at the edge before, 10 three edges before
and 4 two edges after. The disable sweep cut stalls after 0 cycles 5 times,
2 cycles 4 times, 3 cycles 6 times, 5 cycles 5 times, 6 cycles twice, 8 and 9
cycles once each. ``IRQ_SET`` ended before the UNSUPPORTED event 2 times, at
its edge 2 times and after it 6 times.

Faults written into the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fault below was written by hand into a copy of the patched RTL, and the
``ahb`` and ``resets`` runs of release 2.1 were run on it in Verilator. A
fault is caught when a run ends with ``BENCH FAIL``.

=============================================== ==================================
Fault                                           Caught by
=============================================== ==================================
``ahb_regs``: a write of ``IRQ_SET`` decoded as ``ahb`` (``IRQ`` after the first set)
no write                                        and ``resets`` (``IRQ_SET`` during
                                                ``rst_n``)
``ahb_regs``: ``IRQ_SET`` takes bits 3:1 of the ``ahb`` and ``resets``, as above
write data
``ahb_regs``: an event dropped in the cycle of  ``ahb`` (set against UNSUPPORTED,
an ``IRQ_SET`` write                            a write at the event's edge)
``ahb_regs``: a read of ``IRQ_SET`` returns     ``ahb`` and ``resets`` (read of
``IRQ``                                         0x0018 while ``IRQ`` is 7; the
                                                case)
``ahb_regs``: 0x001C decoded as ``IRQ_SET``     ``ahb`` (unlisted addresses) and
                                                ``resets`` (the case)
``ahb_regs``: ``IRQ_SET`` served for every      ``ahb`` (``HSIZE`` errors)
``HSIZE``
``tone_writer``: ``TONE_WAIT`` set without the  ``ahb`` (stall of 2 cycles cut by
engine active                                   a disable)
``tone_writer``: ``TONE_WAIT`` set from the     ``ahb`` (set sweep, a read at the
port inputs, one clk edge early                 edge before the set)
``tone_writer``: ``TONE_WAIT`` set with the     ``ahb`` (stall of 2 cycles cut by
engine active in the cycle of the tone, not     a disable)
after the next edge
``tone_writer``: a set wins over the clear of   ``ahb`` (tones offered over the
an enable                                       enable)
``tone_writer``: ``TONE_WAIT`` cleared while    ``ahb`` and ``resets`` (read after
the engine is inactive                          the disable, and after ``hrst_n``)
``tone_writer``: ``TONE_WAIT`` not cleared at   ``ahb`` (read through the enable)
an enable                                       and ``resets`` (the case)
``tone_writer``: ``TONE_WAIT`` not cleared by   ``ahb`` (``rst_n`` with the engine
reset                                           disabled)
``group_sequencer``: ``TONE_WAIT`` in bit 20    ``ahb`` and ``resets``
=============================================== ==================================

Seven faults left the ``resets`` run passing and were caught by the ``ahb``
run alone: ``IRQ_SET`` for every ``HSIZE``, the dropped event, and the
``TONE_WAIT`` faults without the engine active, from the port inputs, with the
active term of the tone's cycle, with a set over the enable and without the
clear by reset. In the ``resets`` run ``rst_n`` alone always meets an enable,
which clears the bit as well. The model's own test
failed when ``set_irq`` ignored bit 1, when ``tone_held`` set the bit with the
engine disabled, and when ``enable`` left it set.

Mutants of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The draw of ``eco21-4`` and ``eco21-3`` is that of release 2.0, since the
draw follows each expression's own text, and none of its 50 mutants lies in
the logic that release 2.1 adds. Both runs caught 28 of 30 mutants over all
modules (bar 26) and 19 of 20 in control logic (bar 14), with one control
mutant proved equivalent, one mutant of each draw set aside by the sign-off's
rule, and 17 and 105 mutants set aside and redrawn before that. The survivors are the three of
release 2.0, each argued in full above (Survivors without a difference at the
ports): ``sequencer_derive``, ``state[2]`` stuck at 1 in the compare that
shifts ``phase_step``; ``sync_cell``, ``u_report_sync.stage1`` inverted; and
``group_sequencer``, ``stop`` stuck at 0 in the load of ``tf_buffer``. The
release 2.1 patch changes none of the logic those arguments rest on.

The faults written into the RTL above stand in for mutants of the new logic.

Faults planted under the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight of those faults are also listed under the sign-off's ``faults`` check,
each as a patch in ``tests/faults_2_1``. In release 2.1 they stood in the
configuration of ``greenockite_eco`` as patches on the patched sources; from
release 3.0 they stand in the configuration of ``greenockite`` as patches on
``rtl/``. The check plants each in a copy of the project and requires the
bench to go from pass to fail, so every whole sign-off run of that level
repeats them. The second revision takes the same RTL and bench and does not
list them again.

=============================== ================================================
Fault                           Caught by (``ahb`` run, first error)
=============================== ================================================
``irq_set_bit2_lost``: an       ``IRQ_SET bit 2 with IRQ_EN 011``: ``IRQ`` reads
``IRQ_SET`` write does not set  0 where 4 is due
bit 2
``irq_set_drops_event``: an     ``IRQ_SET`` sweep step 2: ``IRQ`` reads 5 after
event in the cycle of an        the report
``IRQ_SET`` write is lost
``irq_set_read_error``: a read  read of 0x0018: ERROR where OKAY is due
of ``IRQ_SET`` gives ERROR
``irq_1c_mapped``: 0x001C       write of 0x001C: OKAY where ERROR is due
decoded as ``IRQ_SET``
``tone_wait_kept_at_enable``:   ``TONE_WAIT`` set with ``SLOT`` and
no clear at an enable           ``UNSUPPORTED`` restarted
``tone_wait_engine_off``: set   ``STATUS`` 0x00080100 after a stall of 2 cycles
while the engine is off         cut by the disable
``tone_wait_cleared_at_fall``:  ``STATUS`` 0 under mask 0x00090000 where
cleared when ``ENABLE`` falls   0x00080000 is due
``tone_wait_on_any_tone``: set  ``STATUS`` 0x00090000 where 0x00010000 is due
by every tone, held or not
=============================== ================================================

In a trial before they were listed (run ``faults-trial``, ``signoff run
signoff/greenockite_eco.toml --only faults`` on a copy of commit 0a3e623 with
the eight entries added), the check gave ``PASS faults 8 of 8 items passed``
with the first errors above. In release 3.0 the run ``func-3-0``, on ``rtl/`` at
813.8 ps with the testbench of section The ratio of the two clocks, gave
``PASS faults 8 of 8 items passed`` with the same first errors, but for
``irq_set_drops_event`` at step 4 of the sweep and
``tone_wait_kept_at_enable`` in the set sweep's undisturbed slot. The
freeze run ``freeze-3-0`` on the frozen RTL caught all eight again. The ninth
fault was not tried again at 813.8 ps. The closing run ``closing-10`` (commit 624f872) and its
release run ``release-8`` of ``greenockite_eco`` gave ``PASS faults 8 of 8
items passed`` as well.

A ninth fault, ``tone_wait_clear_late`` (the clear one clk edge after
``SLOT`` restarts), was tried the same way (run ``faults-late``) and was not
caught: ``FAIL faults 0 of 1 items passed``, no item of the bench went from
pass to fail. It is not listed, since a listed fault must be caught, and it
stays a survivor. From the RTL and the interface specification it changes
nothing that a port shows. ``ACTIVE`` rises at the third clk edge after the
hclk edge that ends the ``ENABLE`` write, the counts and the bit restart one
edge later, and the fault differs from the design only in the clk cycle after
that edge: it holds the old bit there, or sets it from a tone offered in the
last inactive cycle, and clears it at the next edge. The design would set the
bit at that next edge only for a tone held in the first active cycle, and
``tone_ready`` is 1 in the first two active cycles, since the tone writer
holds it at 1 while the engine is off and its skid buffer is then empty. A
``STATUS`` read that follows the write is taken at least five clk edges
after ``ACTIVE`` rises (Tests, above), so no read reaches that cycle. This
was reasoned from the RTL and not checked by a tool.

Review draw
~~~~~~~~~~~

A review draw was made as well, ``signoff run signoff/greenockite_eco.toml
--only mutants --seed 2`` (run ``eco21-seed2``). It caught 25 of 30 mutants
over all modules, one short of the bar of 26, and 19 of 20 in control logic,
with one mutant of each draw proved equivalent. None of its mutants lies in
the release 2.1 logic. Repeated on the same testbench (run ``seed2_before``),
it gave the same figures and ``FAIL mutants 1 of 2 items passed``. Its six
survivors lie in logic of release 2.0. Three of them change what the ports
show and are caught by tests added to the release 2.1 testbench. The other
three change no output, as argued in full below. With the added tests the
review draw (run ``eco21-seed2-2``) gave ``PASS mutants 2 of 2 items
passed``, with 28 of 30 mutants over all modules (bar 26) and 19 of 20 in
control logic (bar 14), each with one mutant proved equivalent. The ``ahb``
run caught the ``ahb_regs`` and ``tone_writer`` mutants and the workload run
the ``ifft_r4`` mutant. The survivors are the three argued equivalent.

=============================================== ======================= =========================
Survivor of the review draw                     Module                  Outcome
=============================================== ======================= =========================
``host_part[1]`` inverted in its hold path      ``ahb_regs``            caught, ``ahb`` run,
                                                                        reads back to back
``clear`` stuck at 0 in the enable of the clock ``tone_writer``         caught, ``ahb`` run,
gate of staging word 14                                                 tones left out
bit 5 of ``WRITE_LAG - 1`` inverted in          ``ifft_r4``             caught, ``workload`` run,
``stage_end``                                                           group period budget
``reset || flush`` stuck at 0 in the logic of   ``search_divider``      equivalent
``busy``
``state[0]`` stuck at 1 in the compare with     ``sequencer_derive``    equivalent
``CHECK``, in the logic of ``count``
the match of ``resource != eos_count`` stuck at ``search``              equivalent
1, in the logic of ``record_incomplete``
=============================================== ======================= =========================

Tests added for the review draw
"""""""""""""""""""""""""""""""

``ahb_regs``, ``host_part[1]`` inverted in its hold path. The register file
takes the fields of a clk-domain access in its address phase and holds them
until the handshake takes them (``host_start``). With the mutant, bit 1 of
the part flips in every hclk cycle without a transfer. A read handed over in
the cycle after its address phase is served as written, but one that waits
an odd number of cycles for the handshake to return to idle is served with
part 0 and part 2 swapped and part 1 turned into part 3. A twiddle read then
returns another part or 0, and a read of a table entry's ``+4`` word returns
its ``+0`` word. The handshake is still busy at a read's address phase only
where that phase is taken at the edge that ends a clk-domain access before
it, and since the mutant survived the earlier runs, none of them served a
twiddle or ``+4`` read in that case.

The ``ahb`` run now adds 24 series of nine reads issued back to back with
the engine disabled: parts 2, 0 and 1 of one twiddle word, ``STATUS``, the
``+4`` and ``+0`` words of a table entry, ``PERF``, the ``+4`` word of the
next entry and part 2 again. Entries 0 to 7 hold values of their own in both
words, and each series reads another twiddle word and another pair of
entries. Every twiddle and table read must return the word as stored. The
series are 1 to 5 hclk cycles apart, so that the clocks' phase moves.
``STATUS`` and ``PERF`` reads are timed against the prompt answer from an
idle handshake, as in the register reads against the copy, and the run must
see both a prompt answer and a later one, which shows that the series met
the handshake both idle and still busy. The ``ahb`` run of the sign-off run
``eco21-4`` saw 40 prompt answers and 8 later ones.

``tone_writer``, ``clear`` stuck at 0 in the enable of the clock gate of
staging word 14. That staging register holds the tones at position 14 of a
word (index 14 modulo 16) of both branches. Its clock is then enabled by a
hit alone, so a flush or the opening of a symbol leaves it with the last tone
staged there instead of zero. The interface specification (Tone stream)
reads a tone left out of a word that received other tones of the symbol as
zero, so a slot that leaves such a tone out of a resource's band reports
otherwise with the mutant. Since the mutant survived the earlier runs, none
of them read such a tone while the register held an older one.

The ``ahb`` run now adds 27 slots with a 36-tone resource on comb 8 from
tone 22 (``N_ZC`` 31, 64 points) on every tag, whose tones fall on positions
6 and 14 of their words, and ``LAST_TONE`` at 302 (position 14 of word 18),
where every other symbol closes with a random tone. ``AVG_SHIFT`` is 0, so
each record equals its own slot's measurement. For tone 30 and tone 46
(position 14 of words 1 and 2) and tone 22 (position 6, the first tone of the
band), three rounds each play a slot with the tone sent as zero, one with it
left out and one with it sent as drawn. The record with the tone left out
must equal the one with zero, and the record with the tone sent must differ
from it, which shows that the tone counts in the measurement.

``ifft_r4``, bit 5 of ``WRITE_LAG - 1`` inverted in ``stage_end``. Each
stage then ends at stage cycle ``Q + 46`` instead of ``Q + 14``, 32 cycles
after its last write, and reads, twiddles and writes are as in the design.
Only the time shows: a 1,024-point group takes 160 clk cycles more, and the
group period grows from 1,892 to 2,052 clk cycles, still below the target of
2,700. The workload run now also holds the longest group period, from
``PERF`` and from the tone port, to 1,910 clk cycles, the period of the
specification's cycle budget for 1,024 points (Cycle budget of one group).

Survivors of the review draw without a difference at the ports
""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""""

``search_divider``, ``reset || flush`` stuck at 0 in the logic of ``busy``.
Reset and ``flush`` (``!engine_active``) then leave ``busy`` as it is, and
every other register of the divider is written as in the design, from the
mutant's ``busy``. The two differ only after a cycle in which reset or
``flush`` is 1 while ``busy`` or ``start`` is 1. From that cycle on, reset or
``flush`` holds the end-of-slot sequence in ``END_IDLE``, so ``start`` (which
needs ``END_FLOOR``) can be 1 at most in the first such cycle. Without a
start ``step`` rises by one in every cycle and ``busy`` falls at step 31, so
the mutant's ``busy`` is 0 from the 33rd edge after reset or ``flush`` rose
at the latest, and ``done``, which reset and ``flush`` still clear and which
is set only from ``busy``, is 0 from then on as well. Until then ``done`` may
pulse once ``flush`` has fallen, but the search reads ``divide_done`` only in
``END_DIVIDE``. The next start needs ``END_FLOOR`` again, which follows
``eos_start``, which follows ``search_launch``. The sequencer's ``stop``
(reset or ``!engine_active``) clears ``slot_open`` and sets its state to
``IDLE``,
and ``search_launch`` needs ``slot_open`` in ``DRAIN`` or the state
``FINISH``, which is reached only through a slot copy after ``COPY_BEGIN``.
A copy ends at ``scan_done``, after at least nine table entries of four
cycles each, and four more edges lead from ``eos_start`` to ``END_FLOOR``, so
the next start comes at least 40 edges after ``stop`` falls. By then the
mutant's ``busy`` and ``done`` are 0 as in the design, so ``done`` in the
start cycle is equal, and the start loads ``step``, ``quotient``,
``remainder`` and ``divisor_held`` in both, after which the divider is equal.
Until that start only ``step``, ``quotient`` and ``remainder`` may differ.
``step`` and ``remainder`` are read only while ``busy`` is 1. ``quotient`` is
read only through ``floor_value`` in ``END_VALUE0``. For a normal resource
with noise taps, a division started in ``END_FLOOR`` of the same record and
ended before ``END_VALUE0``. With no noise taps, ``record_no_noise`` makes the
floor 0. For an unsupported or empty resource, neither ``new_value`` nor the
average write uses ``level``. Every output is therefore equal. From a start of
zeros ``busy`` is 0 in both, and from any other start the mutant's ``busy``
runs out within 33 edges, inside the first reset.

``sequencer_derive``, ``state[0]`` stuck at 1 in the compare with ``CHECK``,
in the logic of ``count``. The compare then reads the state as ``{state[2:1],
1}`` and matches ``CHECK`` (011) and ``SPAN`` (010) and no other state, and
only the load of ``count`` uses it. The mutant therefore also loads ``count``
with ``group_tones`` in the ``SPAN`` cycle, and every other register follows
the design. ``group_tones`` depends only on ``tones``, which is written in
``TONES`` and holds through ``SPAN`` and ``CHECK``, so both loads write the
same value, and every derivation passes ``TONES``, ``SPAN`` and ``CHECK`` in
that order. ``count`` is thus equal except in the ``CHECK`` cycle, or, where
``stop`` ends the derivation in its ``CHECK`` cycle, until the ``CHECK`` of
the next one. The sequencer reads ``derive_count`` only in ``SCAN_MATCH``
(``key_equal``) and ``SCAN_WRITE`` (``set_count``). Both follow
``SCAN_DERIVE`` on ``derive_done``, and ``done`` is given only in ``CHECK``,
``ROOT`` or ``DIVIDE`` of the derivation that the scan started, after its own
``CHECK`` has loaded ``count`` in both, and ``stop`` clears the scan and the
derivation together. Every read of ``count`` sees the design's value, so
every output is equal.

``search``, the match of ``resource != eos_count`` stuck at 1 in the logic
of ``record_incomplete``. In ``END_RECORD`` the mutant then also writes
``record_incomplete[c]``, ``c = eos_count[2:0]``, when ``resource`` equals
``eos_count``, which happens only in the last ``END_RECORD`` of an
end-of-slot sequence, before ``END_HANDOFF``. Every other register follows
the design. The value written is ``!eos_unsupported[c] &&
(eos_incomplete[c] || eos_empty[c])``. With 8 resources ``c`` is 0, and
record 0 received the same expression at resource 0 of the same sequence.
Its inputs hold from ``search_launch`` to ``eos_done``: ``eos_incomplete``
and ``eos_empty`` are registered at ``search_launch``, and
``eos_unsupported`` changes only in the slot copy, which does not run while
the sequencer is in ``SEARCH``. So the value is the same. With fewer
resources, record ``c`` lies beyond the report, whose header carries
``eos_count`` and which sends records 0 to ``eos_count - 1`` only. A later
report that includes record ``c`` comes from a sequence that writes
``record_incomplete[c]`` at its own ``END_RECORD`` of resource ``c`` first,
and no record changes while a report is sent, since ``END_WAIT`` waits for
``rep_valid`` to fall, which ``report_tx`` clears after the last word. Every
output is therefore equal.

Bad inputs for the added tests
""""""""""""""""""""""""""""""

Each test was seen to fail on a bad input. The three mutants were written by
hand into copies of the patched RTL, and two faults into copies of the
patched testbench, all in the build folder. The runs were made in Verilator
with the sign-off's options. The runs on the three mutants used earlier forms
of the timing check of the read series, and the checks that failed there (the
read values, the left-out slots and the budget) are as delivered. The
sign-off's runs of the three mutants in ``eco21-seed2-2``, with the delivered
testbench, failed with the same 18, 6 and 1 errors.

=============================================== ========== ==========================================
Bad input                                       Run        Result
=============================================== ========== ==========================================
``ahb_regs``: ``host_part[1]`` inverted in its  ``ahb``    BENCH FAIL, 18 twiddle and ``+4`` reads
hold path                                                  of the series returned another part or
                                                           the ``+0`` word (such as 0xc3a60203 for
                                                           0x0000290d at 0x100C), no other error
``tone_writer``: ``clear`` stuck at 0 in the    ``ahb``    BENCH FAIL, the 6 slots with tone 30 or
enable of staging word 14                                  46 left out differ from those with the
                                                           tone sent as zero (the first form of the
                                                           series' timing check failed as well, as
                                                           it did without the mutant)
``ifft_r4``: bit 5 of ``WRITE_LAG - 1``         workload   BENCH FAIL, a group period of 2,052 clk
inverted in ``stage_end``                                  cycles in ``PERF`` and at the tone port,
                                                           over the budget of 1,910, no other error
testbench: an idle cycle after every read of    ``ahb``    BENCH FAIL, all 48 ``STATUS`` and
the series                                                 ``PERF`` reads answered promptly, so the
                                                           series met no busy handshake
testbench: the slot that should send the tone   ``ahb``    BENCH FAIL, the record with the tone
sends it as zero                                           sent equal to the one with zero, in all
                                                           9 slots
=============================================== ========== ==========================================

Before the tests were added, the ``ahb`` and workload runs passed on each of
the three mutants, as the review draw shows.

The three survivors argued above stay survivors of the review draw, since
the sign-off's proof does not decide them in its time. The arguments were
written from the RTL and were not checked by a tool. The budget check lies 18
clk cycles above the 1,892 that the design gives, so a change that lengthens
a 1,024-point group by more than that fails the workload run even within the
target of 2,700. The four-state and gate-level runs were not made with the
added tests.

Known weaknesses
----------------

The testbench has these known weaknesses. None of them is fixed in release
3.0, whose testbench is locked.

- The ``ahb`` run's ``IRQ_SET`` sweep against the UNSUPPORTED event reaches
  the event's edge by the phase of the two clocks, not by design. It takes
  its reference from one slot and aims writes at offsets of -2 to +2 hclk
  cycles around it, but the event's hclk edge lies 68 or 69 hclk cycles after
  the sweep's anchor, by the phase of clk and hclk in each slot. Whether a
  write aimed at offset 0 lands on the edge is therefore a matter of phase.
  With a register stage between the search's squares and its power sum
  (tried in release 3.0 and not kept), the event came one clk cycle later,
  both writes aimed at the edge fell on slots with the earlier edge, and the
  sweep counted 4 writes before the edge, 0 at it and 6 after, so the
  ``ahb`` run failed at 813.8 ps. Each step's anchor, target and ``irq`` edge
  were printed by a diagnostic copy of the testbench, which was not
  committed. With the frozen RTL the sweep counts 4, 2 and 4 at 813.8 ps (the
  ``ahb`` run's log in ``freeze-3-0`` and ``closing-11``) and 3, 2 and 5 at
  904.2 ps (a run of the same testbench with ``+period_ns=0.9042`` outside
  the sign-off). Any RTL change
  that moves the end of a slot's search can make it miss again.
- Two cases of the ``ahb`` run's sweeps, a read delayed by the slot-start
  copy and a pipelined read that meets a busy handshake, cannot occur at
  813.8 ps and are checked only in the run's second pass at 904.2 ps
  (section The ratio of the two clocks).
- The report unit's unit test drives the hand-off from its own producer,
  which keeps the records stable while a report waits, as the search does;
  the report unit together with the search is judged only by the
  testbench's report checks (sections The RTL freeze of release 3.0 and
  Unit test of the report unit).
- The three survivors of the sign-off's mutant draw and the three of the
  review draw are argued equivalent by hand from the RTL and not proved
  (sections Survivors without a difference at the ports
  and Survivors of the review draw without a difference at the ports).
- The ninth planted fault, ``tone_wait_clear_late``, is not caught, and is
  argued, not proved, to change nothing at the ports (section Faults planted
  under the sign-off).
- The hand-written mutant of the OVERFLOW toggle without reset survives the
  two-state runs (section Mutants of the interrupt logic).
- The third-edge latency of OVERFLOW that the interface specification gives
  is not measured, only its equality with UNSUPPORTED (section Runs).
- The sign-off's two-state bench did not see a select below a vector in the
  report unit, which only the four-state runs showed (section Four-state
  runs). The four-state runs are part of ``make ci``, not of the sign-off or
  the project checks.
- At ``LANES`` = 3 the ``ahb`` run fails: its status-timing sweep cannot
  choose between two starts of the slot copy, and stays a listed miss of
  ``make lanes-test``; the aimed copy of the sweep passes (section Runs at
  LANES = 3). The runs at three lanes are four-state only, outside the
  sign-off, with no coverage figure, and one lane is run nowhere.
