Greenockite-CLI interface
=========================

This document specifies what is seen at the ports and registers of
``greenockite``. Processing and number formats are in the specification.

Ports
-----

================== ===== ====== ==== ============================================
Port               Width Dir    Edge Meaning
================== ===== ====== ==== ============================================
``clk``            1     in     S    engine clock, 1,228.8 MHz
``rst_n``          1     in     S    clk domain reset, active low, asynchronous
``hclk``           1     in     S    AHB clock, 400 MHz
``hrst_n``         1     in     S    hclk domain reset, active low, asynchronous
``tone_valid``     1     in     W    tone transfer offered
``tone_ready``     1     out    W    tone transfer accepted when both are 1
``tone_data``      64    in     W    ``{Q1, I1, Q0, I0}``, 16-bit signed each,
                                     branch 0 in bits 31:0
``tone_symbol``    4     in     W    symbol number, 0 to 13
``tone_index``     12    in     W    tone index, 0 to 4,095
``ahb_hsel``       1     in     N    AHB-Lite slave select
``ahb_haddr``      16    in     N    address
``ahb_htrans``     2     in     N    transfer type
``ahb_hwrite``     1     in     N    write
``ahb_hsize``      3     in     N    size; only 2 (word) is accepted
``ahb_hburst``     3     in     N    burst; not used
``ahb_hprot``      4     in     N    protection; not used
``ahb_hwdata``     32    in     N    write data
``ahb_hready``     1     in     N    bus ready
``ahb_hreadyout``  1     out    N    slave ready
``ahb_hresp``      1     out    N    0 OKAY, 1 ERROR
``ahb_hrdata``     32    out    N    read data
``irq``            1     out    N    interrupt, active high, level
``report_valid``   1     out    E    report word offered
``report_ready``   1     in     E    report word accepted when both are 1
``report_data``    32    out    E    report word
``report_last``    1     out    E    last word of a slot's report
``scan_en``        1     in     E    scan shift enable
``test_mode``      1     in     E    test mode: reset synchronizers' clear held off
``scan_in``        8     in     E    scan chain inputs
``scan_out``       8     out    E    scan chain outputs
================== ===== ====== ==== ============================================

Both streams transfer a word in each clk cycle in which valid and ready are
1. ``tone_valid`` and ``report_valid`` must not fall, and the offered word
must not change, until the transfer. Every output comes from a flip-flop, and
every input goes first to a flip-flop, with the exceptions below, which the
protocols need. ``scan_out`` is 0 in functional mode until the chains are
stitched.

=============================== ==============================================
Inputs                          Logic reached before a flip-flop
=============================== ==============================================
``report_ready``                the select between holding and the prepared
                                word at each of the 34 report port
                                registers, in the cycle in which it is seen
``ahb_hsel``, ``ahb_haddr``,    the address phase decode into the registers
``ahb_htrans``, ``ahb_hwrite``, that hold it, and ``ahb_hwdata`` into the
``ahb_hsize``, ``ahb_hready``,  register written in the data phase
``ahb_hwdata``
=============================== ==============================================

The same inputs stand in the list for release 2.0, in which
``report_ready`` drove the enable of the report output registers, and
release 2.1 adds no input to it. The decode of ``IRQ_SET`` joins the address phase decode, and
``STATUS.TONE_WAIT`` is taken from the tone writer's port registers, so
``tone_valid`` and ``tone_ready`` still reach no logic before a flip-flop.

Tone stream
-----------

Each transfer carries tone ``tone_index`` of symbol ``tone_symbol`` for both
branches. Symbol numbers 14 and 15 must not be sent. Tones of a symbol should arrive in increasing index. Tones may be
left out. A symbol is closed by a change of ``tone_symbol`` or by the tone
whose index equals ``CTRL.LAST_TONE``; the rules are in the specification.
Within a word of 16 tones that received any tone of a symbol, the
tones not received read as zero. A word that received no tone keeps older
contents, so a resource's band must not cover such a word. Tones that return
to an earlier word of the same symbol overwrite it, with zeros for the
tones not received since. While the engine is
disabled, ``tone_ready`` is 1 and tones are dropped. ``tone_ready`` falls
only when a symbol must close while the engine still processes the previous
one. When ``STATUS.ACTIVE`` falls, ``tone_ready`` is 1 from the next clk edge
on.

Report stream
-------------

Each slot that starts while the engine is enabled posts one report: a header
word, then two words for each resource of the slot in ascending entry index,
at most 8. ``report_last`` marks the last word (the header when the slot has
no resource).

Header:

======= ===============================================================
Bits    Field
======= ===============================================================
7:0     slot count since enable, modulo 256
11:8    number of resource records, 0 to 8
12      overflow: more than 8 entries were active for the slot
31:13   0
======= ===============================================================

Record word 0:

======= ===============================================================
Bits    Field
======= ===============================================================
4:0     entry index
7:5     0
8       unsupported: not measured
9       no noise taps: the floor was taken as 0
10      incomplete: not every group of the resource ran
11      saturated: a profile, span or noise sum saturated
15:12   0
23:16   peak position ``s*`` in the window
31:24   0
======= ===============================================================

Record word 1: the resource's average (32 bits, unsigned). An unsupported
resource reports 0 in word 1 and peak 0.

In release 3.0 the port registers of ``report_valid``, ``report_last`` and
``report_data`` stand beside their east pins. ``report_ready`` is sampled
in its own cycle and only selects, at each port register, between holding
the word and taking the next one, which the block prepares a cycle ahead.
Of the 813.8 ps clk period, 450 ps are left outside the block, for
``report_ready`` before it reaches the port registers and for the outputs
after them, counted from the mean clock arrival at the registers
(integration notes, section Port timing). The transfer rules and the report
format are those of release 2.0.

Registers
---------

All registers are 32 bits wide and word aligned. An access with ``HSIZE`` other
than 2, to an address not listed, or to a window while it is not available,
gets an ERROR response (two cycles, the first with ``HREADYOUT`` low) and
changes nothing. Registers in the hclk domain answer with no wait state.
Reads of ``STATUS`` and ``PERF``, and the window accesses that read or write a
macro, pass through a request and acknowledge handshake and hold
``HREADYOUT`` low until the acknowledge returns, typically 8 to 12 hclk
cycles. Where no ERROR rule applies, a write to ``HSTATUS``, ``STATUS`` or
``PERF`` is ignored and answered OKAY with no wait state, and so are writes
to the staging registers (``TABLE`` ``+0``, ``TWIDDLE`` parts 0 and 1) and
accesses to ``TWIDDLE`` part 3.

Edge by edge, from an idle handshake: the request rises at the second hclk
edge after the address phase, passes two clk flops and is taken at the next
clk edge. ``STATUS`` and ``PERF`` answer at the clk edge after that, or one
clk edge later where that edge starts a table read of the slot copy; the
port then spends one clk cycle in its end state, and a copy read due on that
edge waits one cycle. The acknowledge is taken at the next clk edge, passes
two hclk flops, and ``HREADYOUT`` rises two hclk edges later: the transfer
ends, with ``HREADYOUT`` high, at the fourth hclk edge after the first hclk
edge that follows the clk edge taking the acknowledge. A ``STATUS`` read
returns the fields as they stand after the clk edge before the one at which
it is answered, which is the third clk edge after the request rises where no
copy read intervenes. Table accesses take the port for longer and wait for
the copy, as the section on where requests meet says.

=========== ======= ====== ==================================================
Address     Name    Access Content
=========== ======= ====== ==================================================
0x0000      CTRL    RW     engine control, hclk
0x0004      IRQ     RW1C   interrupt status, hclk
0x0008      IRQ_EN  RW     interrupt enable, hclk
0x000C      HSTATUS RO     hclk view of the clk domain
0x0010      STATUS  RO     engine status, clk domain
0x0014      PERF    RO     group timing, clk domain
0x0018      IRQ_SET WO     interrupt set, hclk (release 2.1)
0x1000      TABLE   RW     32 entries, 8 bytes each, clk domain window
0x2000      SINE    RW     256 words, clk domain window
0x4000      TWIDDLE RW     256 words, 16 bytes each, clk domain window
=========== ======= ====== ==================================================

CTRL (reset value 0x0FFF_0002):

======= ========== ==========================================================
Bits    Field      Meaning
======= ========== ==========================================================
0       ENABLE     engine enable
1       BRANCHES   1: both branches, 0: branch 0 only
6:4     AVG_SHIFT  averaging weight, 2^-AVG_SHIFT per occasion
27:16   LAST_TONE  tone index that closes a symbol
======= ========== ==========================================================

Other bits read 0 and ignore writes.
A write while ``ENABLE`` is 1 changes only ``ENABLE``. The clk domain takes
the other fields when it sees ``ENABLE`` rise.

IRQ and IRQ_EN have one bit per event. Bits 31:3 are reserved and read 0.

======= ============ ===========================================================
Bit     Name         Set in IRQ when
======= ============ ===========================================================
0       REPORT       the last word of a report is accepted
1       UNSUPPORTED  a slot copy finds an unsupported resource
2       OVERFLOW     a slot copy finds more than 8 active entries, which is
                     each slot whose report header carries overflow
======= ============ ===========================================================

Writing 1 to a bit of IRQ clears it. ``irq`` is 1 while any bit of ``IRQ &
IRQ_EN`` is 1. Every bit of both registers resets to 0, and a set and a clear
of an IRQ bit in the same cycle leave it set. Bit 2 was added in release 1.1.

IRQ_SET lets firmware raise each interrupt without traffic, to test its
handler. Writing 1 to bit ``i`` (0 to 2) sets IRQ bit ``i`` at the hclk edge
that ends the data phase, the edge at which a write of 1 to IRQ clears it,
and ``irq`` follows at that edge. Writing 0 leaves a bit as it is, and bits
31:3 are ignored. A read returns 0 with OKAY. A set by IRQ_SET and an event in
the same cycle both set the bit. IRQ_SET was added in release 2.1. Until then
0x0018 gave ERROR, and 0x001C still does.

UNSUPPORTED and OVERFLOW are found at the end of the slot copy, in the same
clk cycle, and cross into hclk in the same way. The REPORT toggle flips at
the clk edge after the one that accepts the last word of a report. The bit
is set, and ``irq``
changes, at the third hclk edge after the event's toggle flips in the clk
domain, as the specification gives it (Clocks, resets and modes). A write to
IRQ, IRQ_EN or IRQ_SET takes effect, on the register and on ``irq``, at the
hclk edge that ends its data phase, and a read returns the bits as they stand
after the edge of its address phase.

HSTATUS: bit 0 is 1 while the clk domain is in reset, as seen in hclk. A
read returns the bit as it stood before the edge of its address phase,
whereas ``CTRL``, ``IRQ`` and ``IRQ_EN`` are read as they stand after that
edge.

STATUS:

======= ============ ========================================================
Bits    Field        Meaning
======= ============ ========================================================
7:0     SLOT         slot count since enable, modulo 256: 0 from enable
                     through the first slot; it steps when the copy of each
                     later slot starts
15:8    UNSUPPORTED  unsupported resources counted since enable, saturating
16      ACTIVE       the engine is enabled in the clk domain
17      COPIED       set when the shadow is loaded for a slot, cleared
                     when that slot ends
18      BUSY         groups or a search are in progress
19      TONE_WAIT    a tone was held back while the engine was active, since
                     the engine last became active (release 2.1)
======= ============ ========================================================

TONE_WAIT tells the FFT's integrators whether the tone stream was ever held,
since the FFT's output buffer is small. It is set at the second clk edge after
a cycle in which ``tone_valid`` is 1, ``tone_ready`` is 0 and ``ACTIVE`` is 1,
provided ``ACTIVE`` is still 1 after the next edge. It is cleared at the edge
at which ``SLOT`` and ``UNSUPPORTED`` restart, one clk edge after ``ACTIVE``
rises, and by the clk domain's reset. It holds after ``ENABLE`` falls, and
is read through ``STATUS`` like the other bits.

PERF: bits 15:0 hold the longest interval, in clk cycles, between the
completions of two consecutive groups since enable (saturating at 65,535;
0 until two groups have completed); bits 31:16 count the groups completed
since enable, modulo 65,536. A group completes when its accumulation into the
profiles ends (``acc_done``). The interval is measured within a symbol and
across symbols alike, but not across a slot end, so it shows the engine's
group period whenever groups follow each other without a wait for tones.

TABLE entry ``e`` lies at ``0x1000 + 8*e``. The word at ``+0`` holds bits
31:0 of the entry and the word at ``+4`` bits 45:32. A write to ``+0`` is held
in a staging register, one for all 32 entries; a write to ``+4`` writes all 46
bits, from the word last written to ``+0`` of any entry and the written word,
in one access. Firmware must therefore write ``+0`` first. Reads of either word return the entry as stored, with bits 31:14 of the
``+4`` word at 0.

=========== =============== =================================================
Bits        Field           Meaning
=========== =============== =================================================
1:0         TAG             active when equal to the slot count modulo 4
5:2         FIRST_SYMBOL    first sounding symbol, 0 to 13
7:6         REPETITION      0, 1, 2 for 1, 2, 4 symbols
9:8         COMB            0, 1, 2 for comb 2, 4, 8
21:10       FIRST_TONE      tone index of the first tone, comb offset included
30:22       M_RB            bandwidth in resource blocks; 0 leaves the entry
                            inactive
41:31       ROOT            Zadoff-Chu root ``q`` of this occasion
45:42       CYCLIC_SHIFT    ``n_cs``
=========== =============== =================================================

SINE word ``k`` lies at ``0x2000 + 4*k``. A write goes to the sine table of
every lane; a read returns lane 0's. TWIDDLE word ``k`` lies at ``0x4000 +
16*k``, part ``i`` (0 to 2) at ``+4*i``. Writes to parts 0 and 1 are held in
staging registers; a write to part 2 writes the whole word. Part 3 reads 0
and ignores writes. Both windows give ERROR while ``CTRL.ENABLE`` is 1. An
access whose address phase is taken at the hclk edge that ends a ``CTRL``
write sees the ``ENABLE`` that the write sets: it is served right after a
disable and gets ERROR right after an enable.

Where requests meet
-------------------

========================================== ===================================
Case                                       Outcome
========================================== ===================================
AHB table access and the slot-start copy   The access waits for a cycle in
                                           which the copy does not read the
                                           table. An entry copied before a
                                           write lands keeps its old value in
                                           the shadow, so the shadow holds
                                           either value, never a mix.
AHB access to sine or twiddle while the    ERROR. After ``ENABLE`` falls, an
engine is enabled                          access waits in the clk domain
                                           until the engine is idle.
New symbol while the other half is still   ``tone_ready`` falls until the
read                                       half is released; no tone is lost.
Table rewrite while the engine runs        An entry whose tag differs from
                                           the next slot's may be rewritten
                                           at any time. An entry of the
                                           current slot's tag may be
                                           rewritten once ``STATUS.COPIED``
                                           is 1, and then serves four slots
                                           later. A write that meets the
                                           copy of its own entry lands
                                           before or after it.
Report back-pressure against the next      The next report waits. The search
slot                                       and then the sequencer wait, and
                                           ``tone_ready`` falls once both
                                           halves are full.
Two writes to ``+0``                       The later one is staged.
``IRQ`` set and clear in one cycle         The bit stays set.
``CTRL.ENABLE`` falls around the end of    An UNSUPPORTED or OVERFLOW event
a slot copy                                that the copy found still sets its
                                           bit. A copy that the disable stops
                                           sets none.
``IRQ_SET`` and an event of the same or    Both set their bits.
another bit in one cycle
A tone held in the last cycle before       That cycle does not set
``ACTIVE`` falls                           ``TONE_WAIT``, because ``ACTIVE``
                                           is 0 after the next edge. An
                                           earlier cycle of the same stall
                                           does.
Tones offered while the engine becomes     None is held, since ``tone_ready``
active                                     is 1, and ``TONE_WAIT`` stays 0.
========================================== ===================================

Resets
------

``rst_n`` and ``hrst_n`` are asserted asynchronously and released
synchronously inside the block. Each must stay low for at least 16 cycles of
the slower clock that runs (40 ns in functional mode, 160 ns in shift mode).
The block leaves a domain's reset 4 cycles of that domain's clock after the
reset input rises.

========== ================================================================
Reset      Outcome
========== ================================================================
``rst_n``  The clk domain returns to its reset state: ``tone_ready``,
alone      ``report_valid`` and ``report_last`` are 0 and a report in
           progress is dropped. The hclk domain keeps running.
           ``HSTATUS`` bit 0 rises within 4 hclk cycles, every access to
           a clk-domain target then gets ERROR, and an access waiting for
           its acknowledge is ended with ERROR. Macro contents are kept.
           Three clk cycles after the clk domain has left reset, the
           engine starts again if ``CTRL.ENABLE`` is 1, as after any
           enable, with a new slot count and new averages.
           ``STATUS.TONE_WAIT`` is 0. IRQ and IRQ_EN keep their values and
           the reset sets no IRQ bit. ``IRQ_SET`` is served as before. An
           event in flight when ``rst_n`` falls sets its bit or is lost.
``hrst_n`` The hclk domain returns to its reset state: ``CTRL`` is 0x0FFF_0002
alone      so the engine is disabled, as stated in the specification, IRQ
           and IRQ_EN are 0 and ``irq`` is 0. An event that reaches the
           register file during the reset is lost, and none is set by the
           reset once it ends. A table, sine or twiddle write in flight
           either completes with the values that firmware wrote or does not
           happen. The clk domain keeps its macro contents, and
           ``STATUS.TONE_WAIT`` holds as after any disable.
both       Both domains return to reset. Macro contents are kept.
========== ================================================================

A port accepts no transfer while the logic behind it is in reset:
``tone_ready`` is 0 during the clk domain's reset, and the AHB slave ignores
transfers while the hclk domain is in reset, with ``HREADYOUT`` at 1 and
``HRESP`` at OKAY. The first transfer may start in the first cycle after the
domain has left reset.
