Greenockite-CLI specification
=============================

Greenockite-CLI measures the received power of sounding reference signals
(SRS-RSRP) for cross-link interference in a 5G TDD handset modem. Frequency
domain tones of two receive branches arrive from the FFT. Each sounding
resource is correlated against its Zadoff-Chu base sequence, the product is
transformed to a delay profile, and per slot the block reports the power found
in each resource's delay window, less the noise floor and averaged over
occasions.

The block is one flat top module, ``greenockite``, in ASAP7 at 1,228.8 MHz
(clk, 813.8 ps, from release 3.0) with 24 SRAM macros and about 50,000
cells. The AHB-Lite register file runs on hclk (400 MHz), asynchronous to
clk. Ports, registers and stream formats are in the interface
specification; this document states the processing, the number formats and
the structure.

The method follows the correlation approach of *System Identification of Power
Converters With Digital Control Through Cross-Correlation Methods* (IEEE
Transactions on Power Electronics, vol. 20, no. 5, 2005), sections II and IV:
correlating against a known sequence recovers the impulse response, and
averaging over repeated periods lowers the noise on it. Here the sequence is
the resource's Zadoff-Chu sequence, the repeated periods are branches, repeated
symbols and occasions, and the noise that remains is measured on taps that
carry no signal and subtracted.

Terms
-----

========== ==================================================================
Term       Meaning
========== ==================================================================
slot       14 OFDM symbols, numbered 0 to 13 by ``tone_symbol``
entry      one row of the 32-entry resource table
resource   an active entry of the current slot, at most 8 per slot
set        the resources of a slot that share one sequence: equal first
           symbol, repetition, comb, first tone, bandwidth and root
group      one branch of one set in one symbol, and one half of the band
           where the band has more than 1,024 tones
pass       one group's contribution to the set's profiles
tap        one output sample of the inverse transform
========== ==================================================================

Resources that differ only in cyclic shift form one set. Their cyclic shifts
fall into separate delay windows of the same transform, so a set is
descrambled and transformed once per branch and symbol.

Processing
----------

Tone buffer
~~~~~~~~~~~

The tone buffer has two halves of 8 macros. A half holds one symbol of 4,096
tones of both branches. Macro ``m = 4*branch + (k mod 4)`` of a half holds
tone ``k`` of that branch in word ``w = k div 16``, slot ``j = (k div 4) mod
4``, bits ``32*j+31`` to ``32*j`` as ``{Q, I}``. A read of one word returns
the 4 tones ``16*w + (k mod 4) + 4*j`` of one branch.

The tone writer stages one word for each of the 8 macros of the filling half.
All staged words share one word index. Before an accepted tone is staged, the
staged words are written (a flush) when the tone's word index differs from the
staged index, or when the tone opens a new symbol. A flush writes all 8
macros at the staged index, with every slot that received no tone since the
last flush written as zero. A symbol is closed by a flush and a swap of
halves:

- when an accepted tone has a ``tone_symbol`` other than the open symbol's,
- after an accepted tone whose ``tone_index`` equals ``LAST_TONE``; the next
  accepted tone then opens a new symbol, even with the same symbol number.

A closed half is handed to the read side with its symbol number. The writer
can hold one closed half and fill the other. When it must close a symbol
while the read side still holds the other half, it stops accepting tones
(``tone_ready`` falls) until the read side releases that half.

A new slot begins with a symbol whose number is not greater than the number
of the symbol before it. After the engine is enabled the first slot begins
with the first symbol numbered 0; tones before it are accepted and dropped.
The slot ends when symbol 13 has been processed, or when the next slot
begins, whichever is first.

Resource table and slot start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds 32 entries of 46 bits (layout in the interface
specification). An entry is active in a slot when its tag equals the slot
counter modulo 4 and its bandwidth field ``m_rb`` is not zero. The slot
counter is 0 for the first slot after enable and counts every slot.

At the start of each slot, and only after the previous slot's last group and
its end-of-slot search have finished, the sequencer copies the active entries
into the shadow, in ascending entry index, at most 8. Further active entries
are left out and counted in the header's overflow flag, and such a copy
also sets ``IRQ.OVERFLOW``. Groups of the slot use only the shadow, so
firmware may rewrite any entry once ``STATUS.COPIED`` is set for the slot.
Each copy reads one entry in one macro access, and a table write from AHB
lands in one access, so the shadow holds either the old or the new value of
an entry.

For each resource the sequencer derives:

=============== =============================================================
Quantity        Rule
=============== =============================================================
comb ``K``      2, 4, 8 for codes 0, 1, 2 (code 3 is unsupported)
tones ``M``     ``12*m_rb/K``
``N_ZC``        the largest prime below ``M``
half count      2 where ``M > 1024``, else 1; a half has ``M_g = M/halves``
size ``N``      the smallest of 64, 256 and 1,024 that is at least ``M_g``
shifts ``C``    8, 12, 6 for comb 2, 4, 8
window ``W``    ``4*floor(N/(4*C))``
``c``           ``floor(q * 2^32 / N_ZC)``, a fraction of a turn
passes          branches (1 or 2) times repetition (1, 2, 4) times halves
=============== =============================================================

A resource is unsupported, and not measured, when ``M < 36``, ``M`` is not a
whole number, the comb code is 3, the repetition code is 3, ``n_cs >= C``,
``q = 0`` or ``q >= N_ZC``, ``first_symbol + repetition > 14``, the last
tone ``first_tone + K*(M-1)`` exceeds 4,095, or an earlier resource of the
same set has the same ``n_cs`` (the two would share one window). Its report record carries the
unsupported flag and a value of zero, and ``STATUS.UNSUPPORTED`` counts it.

Resources are grouped into sets in shadow order: a resource joins the set of
the first earlier supported resource with equal first symbol, repetition,
comb, first tone, ``m_rb`` and root, and otherwise opens a new set.
Unsupported resources form no set. The first pass of a set is the first of
its groups that runs in the slot.

Groups
~~~~~~

When the read side receives a closed symbol ``s`` of the current slot, the
sequencer runs, for each set whose symbols include ``s`` in set order, for
each branch in use (branch 0, then branch 1 when ``CTRL.BRANCHES`` is 1), and
for each half ``h``, one group. The group's first tone is ``first_tone +
K*h*M_g`` and its first sequence index is ``m0 = h*M_g``. After the last
group of the symbol has been descrambled, the half is released to the
writer.

Descrambler
~~~~~~~~~~~

The descrambler multiplies tone ``i`` of the group (``i`` = 0 to ``M_g-1``,
tone index ``first + K*i``, sequence index ``m = m0 + i``) by the conjugate of
the base sequence ``x_q(m) = exp(-j*pi*q*m*(m+1)/N_ZC)``. The conjugate's phase
in turns is ``theta(m) = c*m*(m+1)/2``, kept modulo 2^32 as a 32-bit
fraction of a turn. ``LANES`` lanes work side by side; lane ``l`` takes the
indices ``m = m0 + l + LANES*t``. For each lane:

- ``theta(m + L) = theta(m) + D(m)``, with ``L = LANES``
- ``D(m) = c*(L*m + L*(L+1)/2)`` and ``D(m + L) = D(m) + c*L*L``

all modulo 2^32. Start values ``theta(m0 + l)`` and ``D(m0 + l)`` are computed
at group start by exact integer arithmetic modulo 2^32. With ``N_ZC`` odd,
``theta`` continues correctly past ``m = N_ZC``, so no restart is needed.

The phase is turned into a complex value by the sine table: ``p = (theta +
2^21) >> 22`` (10 bits, 1,024 points per turn), quadrant ``p[9:8]``, index
``p[7:0]``. Sine word ``k`` holds ``cos(2*pi*k/1024)`` in bits 15:0 and
``sin(2*pi*k/1024)`` in bits 31:16, signed Q1.15. With ``(a, b)`` the word's
cos and sin, the value ``(re, im)`` is ``(a, b)``, ``(-b, a)``, ``(-a, -b)``,
``(b, -a)`` for quadrants 0 to 3, negation saturating at 32,767.

The product of tone ``(I, Q)`` and ``(re, im)``, scaled by 1/2, is::

    zr = sat16((I*re - Q*im + 2^15) >>> 16)
    zi = sat16((I*im + Q*re + 2^15) >>> 16)

``sat16`` clamps to -32,768 and 32,767; ``>>>`` is an arithmetic shift.
Samples ``z(n)`` for ``n = M_g`` to ``N-1`` are zero. The descrambler writes
word ``w`` of the chosen working buffer with ``z(4w)`` to ``z(4w+3)`` in slots
0 to 3, each as ``{zi, zr}``, for ``w`` = 0 to ``N/4-1``.

Inverse transform
~~~~~~~~~~~~~~~~~

The transform is an ``N``-point radix-4 decimation-in-frequency inverse DFT
in ``S = log4(N)`` stages, with a scaling of 1/4 per stage, in place between
the two working buffers. Stage ``s`` (0 to ``S-1``) has span ``P = N/4^s``
and quarter ``Q = P/4``. For every block base ``b`` (a multiple of ``P``) and
``k`` = 0 to ``Q-1``, with ``x_i = X[b + k + i*Q]``::

    y0 = x0 + x1 + x2 + x3
    y1 = x0 + j*x1 - x2 - j*x3
    y2 = x0 - x1 + x2 - x3
    y3 = x0 - j*x1 - x2 + j*x3
    u_i = sat16((y_i + 2) >>> 2)            per real and imaginary part
    X'[b + k + i*Q] = u_0                  for i = 0
    X'[b + k + i*Q] = twiddle(u_i, i*k*(1024/P))   for i = 1, 2, 3

``twiddle(u, e)`` multiplies by ``w = W(e) = (wr, wi)``, the entry for
``exp(+j*2*pi*e/1024)``::

    vr = sat16((ur*wr - ui*wi + 2^14) >>> 15)
    vi = sat16((ur*wi + ui*wr + 2^14) >>> 15)

Twiddle word ``k`` (0 to 255) holds ``W(k)``, ``W(2k)`` and ``W(3k)`` in bits
31:0, 63:32 and 95:64, each ``{wi, wr}`` in Q1.15; bits 127:96 are unused.
Since ``i*k*(1024/P) = i*k'`` with ``k' = k*(1024/P) < 256``, each butterfly
reads one word, at ``k'``. Firmware loads the table; the values above define
the arithmetic whatever was loaded.

After the last stage, tap ``t`` (0 to ``N-1``) stands at position
``digitrev4(t)``, the base-4 digit reversal over ``S`` digits. So word ``w``
of the result holds taps ``t0``, ``t0 + N/4``, ``t0 + N/2`` and ``t0 + 3N/4``
in slots 0 to 3, with ``t0 = digitrev4(4w)``.

Every stage reads the 4 words that hold ``n`` to ``n+3``, ``n+Q`` to
``n+Q+3``, ``n+2Q`` to ``n+2Q+3`` and ``n+3Q`` to ``n+3Q+3`` and forms 4
butterflies from them in a 4 x 4 register buffer; the last stage (``Q = 1``)
forms one butterfly from one word. The descrambler writes buffer ``A``;
stage 0 reads ``A`` and writes ``B``, stage 1 reads ``B`` and writes ``A``,
and so on, so the result lies in ``B`` for 64 and 1,024 points and in ``A``
for 256.

Tap power and profiles
~~~~~~~~~~~~~~~~~~~~~~

The power of a tap ``(vr, vi)`` is ``p = (vr*vr + vi*vi) >> 4`` (28 bits,
since both parts at -32,768 give exactly 2^27).

The search splits each part into a signed high and an unsigned low byte.
The squares of the two bytes lie side by side in one word and the signed
cross term, shifted into place, in another, so the power of a tap is one
sum of four words with a single carry chain, taken modulo 2^32 (the true sum
lies between 0 and 2^31). No register stands between the squares and the
sum.

Each resource ``r`` of the set with cyclic shift ``n_cs`` owns the window of
``W`` taps ``t = (A_r + e) mod N``, ``e`` = 0 to ``W-1``, where::

    T = (N - floor(N*n_cs/C)) mod N          zero-delay tap of the shift
    G = 4 where W > 4, else 0                early margin
    A_r = (4*floor(T/4) - G) mod N

A delay of the channel multiplies tone ``k`` by ``exp(-j*2*pi*k*tau/4096)``,
so a later arrival moves the peak to higher ``t``, and to higher ``e``. A window of
more than 4 taps starts 4 to 7 taps ahead of the zero-delay tap to hold an
early arrival; a 4-tap window (comb 4 at 64 points) starts at the aligned
block that holds it. ``A_r`` and ``W`` are multiples of 4, and the windows of one set's
distinct cyclic shifts do not overlap.

Each resource has a profile of 256 taps (``e`` = 0 to 255, of which ``W`` are
used) in the profile buffer. In a group, every aligned block of 4 taps ``t =
4b`` to ``4b+3`` lies in one window or in none. A block in resource ``r``'s
window adds its 4 powers to ``profile[r][e]`` to ``profile[r][e+3]``; in the
first pass of the set they are written instead of added. A block in no window
adds its 4 powers to the set's noise sum. All sums are 32-bit and saturate at
2^32-1; a saturated sum sets the resource's saturation flag (for the noise
sum, every resource of the set).

End-of-slot search
~~~~~~~~~~~~~~~~~~

When the slot ends, the search takes the resources in shadow order. For
resource ``r`` with profile ``p[0..W-1]``:

- the span sum ``S(s) = p[s] + p[s+1] + p[s+2] + p[s+3]`` for ``s`` = 0 to
  ``W-4``; the peak ``s*`` is the lowest ``s`` with the largest ``S(s)``
  (sums saturate at 2^32-1)
- the guarded range is ``e`` from ``max(0, s*-2)`` to ``min(W, s*+6)-1``
- the window's remainder, the total over the window less the guarded range,
  is added to the set's noise sum, and its tap count to the set's noise count;
  the remainder is exact, even where the window's total exceeds 2^32-1, and
  only the noise sum saturates

The set's noise count starts at ``N - (sum of W over the set's resources)``,
the taps in no window. Once every resource of a set has been searched, the
set's floor is ``F = floor(noise_sum / noise_count)``, or 0 with the
no-noise flag where the count is 0. Then for each resource of the set::

    v = max(0, S(s*) - 4*F) >> log2(passes)
    avg = v                               first occasion since enable
    avg = avg + ((v - avg) >>> AVG_SHIFT)  later occasions (signed difference)

``avg`` is kept per entry, 32 bits, and is reported. A resource whose groups
did not all run (the slot ended early) carries the incomplete flag and is
still computed from what was accumulated. A resource of which no group ran
adds nothing to the noise of its set and reports its average unchanged (0
before its first occasion); its record carries peak 0 and no flag but
incomplete. An occasion on which a resource is unsupported, or on which no
group of it ran, leaves the entry's average and its first-occasion state
unchanged, so the next measured occasion is the first (``avg = v``) if none
was measured since enable. Every slot started after enable
posts one report (format in the interface specification), with the records in
shadow order, unsupported resources included.

Report unit
~~~~~~~~~~~

The report unit sends the search's header and records as the report of the
interface specification, one word per transfer. Its 34 port registers
(``report_valid``, ``report_last`` and ``report_data[31:0]``) hold the word
on offer, and two prepared entries hold the two words that follow it. The
entries advance one cycle after an acceptance, from a registered copy of
the acceptance (``accepted_last``), and never from ``report_ready`` in its
own cycle. ``report_ready`` is therefore the last select at each port
register, between holding its value and taking the prepared word. While no
word is offered the port registers hold the header of the waiting report,
which is offered once the engine is active. The floorplan places the port
registers beside their east pins (integration notes, section Pins).

The stream's rules are those of release 2.0. A report is dropped only
before its header is offered, when the engine is disabled. The REPORT event
follows the acceptance of the last word at the port, and ``report_done``
and ``rep_taken`` are set one cycle after that acceptance.

Number ranges
~~~~~~~~~~~~~

=================== ======== ================================================
Quantity            Bits     Range and handling
=================== ======== ================================================
tone I, Q           16 s     as received
sequence value      16 s     Q1.15 from the sine table
descrambled sample  16 s     scaled by 1/2, saturated
transform sample    16 s     scaled by 1/4 per stage, saturated
tap power           28 u     shifted right by 4
profile tap         32 u     up to 16 passes, saturating
span sum            32 u     saturating
noise sum           32 u     saturating
noise count         11 u     at most 1,024
floor               32 u     quotient
average             32 u     stays within 0 to 2^32-1
phase, increment    32 u     fractions of a turn, modulo 2^32
=================== ======== ================================================

Structure
---------

Units
~~~~~

=================== ===================== ====== =============================
Unit                Module                Clock  Contents
=================== ===================== ====== =============================
tone writer         ``tone_writer``       clk    input skid buffer, staging
                                                 words, symbol close and half
                                                 swap, a write port copy per
                                                 bank
tone buffer         ``tone_buffer``       clk    16 macros, 16-way read select
sequencer           ``group_sequencer``   clk    table macro, shadow, sets,
                                                 prime search and divider,
                                                 group order, interlocks,
                                                 status
phase generator     ``zc_phase``          clk    one per lane
descrambler         ``descrambler``       clk    tone feeder, lanes, sine
                                                 macros
transform           ``ifft_r4``           clk    working buffers, twiddle
                                                 macro, butterfly, 3
                                                 multipliers
search              ``search``            clk    tap power, profile macros,
                                                 noise, span search, divider,
                                                 averages
report              ``report_tx``         clk    report stream, two prepared
                                                 words, port registers
register file       ``ahb_regs``          hclk   AHB-Lite slave, registers,
                                                 IRQ
crossings           ``cdc_handshake``,           request and acknowledge,
                    ``sync_cell``,               enable and status
                    ``reset_sync``               synchronizers, reset
                                                 synchronizers
wrappers            ``sram_256x128``,            one per macro type, each
                    ``sram_256x32``,             with its macro's clock gate
                    ``sram_32x46``,
                    ``macro_clock_gate``
register clock gate ``clock_gate``        clk    integrated clock gate
=================== ===================== ====== =============================

Instances in the top: ``u_reset_clk``, ``u_reset_hclk``, ``u_ahb``,
``u_cdc``, ``u_tone_writer``, ``u_tone_buffer``, ``u_sequencer``,
``u_descrambler``, ``u_ifft``, ``u_search``, ``u_report``. Every macro sits in
its wrapper as ``u_macro``:

================================================ ============ =========
Wrapper instance                                 Macro        Count
================================================ ============ =========
``u_tone_buffer.g_bank[i].u_ram`` (i = 0 to 15)  256x128      16
``u_ifft.u_work0``, ``u_ifft.u_work1``           256x128      2
``u_ifft.u_twiddle``                             256x128      1
``u_search.u_profile0``, ``u_search.u_profile1`` 256x128      2
``u_descrambler.g_lane[l].u_sine``               256x32       LANES
``u_sequencer.u_table``                          32x46        1
================================================ ============ =========

Tone buffer bank ``i`` belongs to half ``i div 8`` and holds macro ``m = i
mod 8`` of that half.

Macro access
~~~~~~~~~~~~

Every macro has one port. Read data is valid in the cycle after the read,
and is registered there; a cycle with chip enable low, or a write, leaves the
output undefined. The macros have no write mask, so every write is a whole
word. Each macro is driven from registers.

Each wrapper gates its macro's clock through a ``macro_clock_gate``, an
ICGx8DC cell whose enable is the signal that drives the macro's ``ce_in`` and
whose test enable is ``scan_en``. Outside scan shift the macro is clocked only
in the cycles that access it. ``ce_in`` stays connected, so the macro sees the
same chip enable as without the gate.

Unit interfaces
~~~~~~~~~~~~~~~

Signals between units are registered at the driver unless marked. A pulse
lasts one cycle. Sizes use ``nsize`` 0, 1, 2 for 64, 256 and 1,024 points.

Tone writer to tone buffer and sequencer:

=========================== === ==============================================
Signal                      Dir Meaning
=========================== === ==============================================
``wr_en[15:0]``              o  write pulse, one copy per tone bank
``wr_half[15:0]``            o  the filling half, one copy per bank
``wr_addr[15:0][7:0]``       o  word index, one copy per bank
``wr_data[8][127:0]``        o  one word per macro
``sym_closed``               o  pulse: the filling half closed, with
                                ``sym_number[3:0]`` and ``sym_slot_start``
                                (the symbol begins a new slot)
``half_release``             i  pulse from the sequencer: the read side is
                                done with its half
``tone_wait``                o  level, ``STATUS.TONE_WAIT`` (release 2.1)
=========================== === ==============================================

The writer loads the 16 copies of ``wr_en``, ``wr_half`` and ``wr_addr``
in the same cycle from the same sources, so that each bank's pins are
driven from registers of its own and no register drives all 16 banks. Bank
``i`` is written when its ``wr_en`` copy is set and its ``wr_half`` copy
names its half (``i div 8``). Synthesis joins no equal registers, so the 160
flip-flops stay apart.

``tone_wait`` is taken from the writer's port registers, so that every port
input still goes first to a flip-flop. It is set one cycle behind the port,
where the port register holds a tone that the port did not take while the
engine was active, the engine is still active and ``enable_rise`` is 0. The
writer receives ``enable_rise`` from the top, as the sequencer does, and
``enable_rise`` and reset clear the bit. The sequencer places it in its
status word.

Tone buffer read port (used by the descrambler): ``rd_en``, ``rd_macro[2:0]``,
``rd_addr[7:0]`` in, ``rd_data[127:0]`` out exactly 3 cycles after ``rd_en``
(address register, macro, first 4:1 register in the channel, final 4:1
register). The read half is ``rd_half`` from the sequencer.

Sequencer to descrambler:

=========================== === ==============================================
Signal                      Dir Meaning
=========================== === ==============================================
``ds_start``                 i  pulse, with the fields below held until
                                ``ds_done``
``ds_branch``                i  0 or 1
``ds_first_tone[11:0]``      i  tone index of ``i = 0``
``ds_comb[1:0]``             i  comb code
``ds_count[10:0]``           i  ``M_g``, 1 to 1,024
``ds_m0[10:0]``              i  first sequence index
``ds_c[31:0]``               i  ``q/N_ZC`` fraction
``ds_nsize[1:0]``            i  transform size
``ds_buffer``                i  working buffer to write
``ds_done``                  o  pulse: the last word is written
=========================== === ==============================================

The descrambler writes through ``wb_we``, ``wb_buffer``, ``wb_addr[7:0]`` and
``wb_data[127:0]`` into ``u_ifft``.

Sequencer to transform: ``tf_start`` (pulse), ``tf_nsize[1:0]``,
``tf_buffer`` (the buffer holding the descrambled input); ``tf_done`` (pulse)
once the last stage is written. The result lies in ``tf_buffer`` for 256
points and in the other buffer otherwise. The sequencer starts the transform
only when the search is not reading the buffer that stage 0 writes.

Search read port into ``u_ifft``: ``sr_en``, ``sr_buffer``, ``sr_addr[7:0]``
in, ``sr_data[127:0]`` out exactly 2 cycles after ``sr_en`` (macro, then a
register). The read register, shared with the transform, takes each 32-bit
quarter from one of the two working buffers through its own copy of the
buffer select (``read_second[3:0]``), and the four copies load in the same
cycle.

Sequencer to search, per group:

=========================== === ==============================================
Signal                      Dir Meaning
=========================== === ==============================================
``acc_start``                i  pulse, fields held until ``acc_done``
``acc_nsize[1:0]``           i  size
``acc_buffer``               i  buffer holding the result
``acc_set[2:0]``             i  set of the group
``acc_first``                i  first pass of the set: write, do not add
``acc_member[7:0]``          i  resources of the set
``acc_start_tap[8][9:0]``    i  ``A_r`` per resource
``acc_width[8][7:0]``        i  ``W`` per resource
``acc_done``                 o  pulse: the result buffer is released
=========================== === ==============================================

Sequencer to search, at slot start and slot end:

=========================== === ==============================================
Signal                      Dir Meaning
=========================== === ==============================================
``slot_begin``               i  pulse: clear the noise sums of all sets
``eos_start``                i  pulse, fields held until ``eos_done``
``eos_count[3:0]``           i  resources in the shadow, 0 to 8
``eos_entry[8][4:0]``        i  entry index per resource
``eos_set[8][2:0]``          i  set per resource
``eos_width[8][7:0]``        i  ``W`` per resource
``eos_shift[8][2:0]``        i  ``log2(passes)``
``eos_unsupported[7:0]``     i  per resource
``eos_incomplete[7:0]``      i  per resource: not every pass ran
``eos_empty[7:0]``           i  per resource: no pass ran
``eos_noise_taps[8][10:0]``  i  per set, taps in no window
``eos_header[15:0]``         i  header fields: slot count, overflow
``eos_done``                 o  pulse: results handed to the report unit
``enable_rise``              i  pulse: clear the first-occasion marks
=========================== === ==============================================

Search to report: ``rep_valid`` with the header and up to 8 records
``{entry, flags, peak, value}`` held until ``rep_taken``; the report unit
takes a new set of records only once the previous report's last word has been
accepted, and the search waits for it.

Configuration access in the clk domain, from the handshake to the unit that
owns each target: ``cfg_req`` (held until ``cfg_ack``), ``cfg_write``,
``cfg_target[1:0]`` (0 table, 1 sine, 2 twiddle, 3 status), ``cfg_addr[7:0]``,
``cfg_part[1:0]``, ``cfg_wdata[95:0]``; the status target serves ``STATUS``
at ``cfg_addr`` 0 and ``PERF`` at ``cfg_addr`` 1; the owner returns ``cfg_ack`` (pulse)
with ``cfg_rdata[31:0]``. An owner serves the access in a cycle in which the
engine does not use the macro, so an access can wait while a slot is being
copied or, for the sine and twiddle targets, while the engine is active.

Engine enable
~~~~~~~~~~~~~

``CTRL.ENABLE`` reaches the clk domain through a two-stage synchronizer.
``STATUS.ACTIVE`` is a register after it, so it changes at the third clk edge
after the hclk edge that ends the ``CTRL`` write; the ``TONE_WAIT`` rules are
stated against ``ACTIVE``. The
clk domain captures the other ``CTRL`` fields on the synchronized enable's
rising edge, and firmware changes them only while the engine is disabled. When
the synchronized enable falls, the tone writer, sequencer, descrambler,
transform and search return to idle in the next cycle and the slot in
progress is dropped; a report whose first word has been offered is completed,
and one not yet started is dropped. A disable clears no interrupt event, so
an event that a copy found before the sequencer returned to idle still sets
its ``IRQ`` bit. ``STATUS.TONE_WAIT`` is cleared with the slot count on the
rise and holds while the engine is disabled.

Cycle budget of one group
~~~~~~~~~~~~~~~~~~~~~~~~~

1,024 tones, ``LANES = 2``:

======================================= ========= ===========================
Step                                    Cycles    Note
======================================= ========= ===========================
descramble into the free buffer         512 + 16  2 tones a cycle
wait for the search to release          0 to 470  after a longer group
transform, 5 stages                     5 x 276   a stage drains before the
                                                  next reads
accumulate into the profiles            512       overlaps the next descramble
group start                             40        overlaps the transform
period                                  1,892     measured at 813.8 ps
======================================= ========= ===========================

The steps add up to about 1,910 cycles, which the testbench takes as its
bound on the measured period. The budget and that bound are for ``LANES`` =
2; ``LANES`` = 3 is held to the target of 2,700 cycles, and the
testbench's workload run measures 1,885 cycles with three lanes at 813.8 ps
(run ``lanes-1``). The locked testbench measures 1,892 cycles
at 813.8 ps (run ``freeze-3-0``), as in release 2.0, because release 3.0's
timing changes add no cycle. The target is 2,700 cycles; 14 groups then
take 37,800 cycles, within the 4,384 samples at 122.88 MHz of a normal 30
kHz symbol, which are 43,840 clk cycles at 1,228.8 MHz (39,456 at release
2.0's 1,105.92 MHz). The sequencer measures the longest interval between consecutive group
completions in ``PERF``, and the testbench reports it as ``group_cycles``.

Clocks, resets and modes
------------------------

======= ======= ================ ==================== ========================
Clock   Port    Period           Uncertainty (setup,  Notes
                                 hold)
======= ======= ================ ==================== ========================
clk     clk     813.8 ps         27 ps, 8 ps          ten times 122.88 MHz
                                                      (release 3.0);
                                                      insertion at most 350 ps
hclk    hclk    2.5 ns           75 ps, 8 ps          asynchronous to clk
shift   both    10 ns            as above             scan shift at 100 MHz
======= ======= ================ ==================== ========================

Each domain has an asynchronously asserted reset (``rst_n`` for clk,
``hrst_n`` for hclk), released by a two-stage ``reset_sync`` and then passed
through two more flip-flops, so that the functional logic sees both edges of
its reset synchronously. Functional flip-flops use synchronous reset, because
the kit's scan flip-flops have no asynchronous reset. In test mode
(``test_mode`` at 1) the synchronizers' asynchronous clear is held off, so
the chain shifts and captures like any register, and scan drives each
domain's reset through the two plain stages. No path leads from a reset pin
to functional logic other than through its synchronizer. ``rst_n`` is also synchronized into hclk, so the register
file knows when the clk domain is in reset.

The reset of one domain alone, the first access after it and the minimum
reset length are stated in the interface specification.

Interrupt events cross from clk to hclk as toggles. The clk domain flips one
toggle flip-flop per kind of event: when the report unit has the last word of
a report accepted (REPORT), and when the sequencer ends a slot copy with an
unsupported resource (UNSUPPORTED) or with active entries left out
(OVERFLOW). UNSUPPORTED and OVERFLOW are decided in the same clk cycle at
the end of the copy, and their toggles flip at the next clk edge. In hclk each toggle passes a two-stage ``sync_cell`` without reset and
one more flip-flop, which holds the last synchronized value. The event is
seen in the hclk cycle in which the two differ, and ``ahb_regs`` sets the
``IRQ`` bit at the edge that ends that cycle, the third hclk edge after the
toggle flips. In simulation a slot with both UNSUPPORTED and OVERFLOW
therefore sets both at the same hclk edge. In silicon the two synchronizers
can resolve toggles that change close to an hclk edge differently, so one
bit may be set one hclk cycle after the other.

``IRQ_SET`` (release 2.1) is a register of the hclk domain. A write sets
its ``IRQ`` bits at the hclk edge that ends the data phase, in the same
update as the events that reach the register file in that cycle, so it adds
no crossing. ``STATUS.TONE_WAIT`` is a clk-domain bit and crosses with the
rest of ``STATUS`` through the request and acknowledge handshake.

``rst_n`` clears the toggles, so events are ignored while the register file
sees the clk domain in reset (``HSTATUS`` bit 0). An event whose toggle
flipped just before ``rst_n`` fell is then either set or ignored, in
simulation alike for UNSUPPORTED and OVERFLOW of one copy. ``hrst_n`` leaves
the synchronizers and the held values running, so the hclk domain never
sees a false event when it leaves reset, and an event that arrives while it
is in reset is lost.

Scan has 8 chains, chains 0 to 6 on clk and chain 7 on hclk, with
``scan_en`` and ``test_mode`` at 1 in shift mode. Register clock gates are
the kit's ICGx1 cell behind ``clock_gate`` and macro clock gates its ICGx8DC
cell behind ``macro_clock_gate``, both with ``scan_en`` as test enable.

Floorplan and clocking
----------------------

The floorplan, power grid and clock tree are described in the integration
notes.

Releases
--------

The RTL of release 1.0.1 was frozen at commit 77a5668, and its die areas
were 78,114 um2 (330.3 x 236.5 um) for the first revision and 71,179 um2
(300.9 x 236.5 um) for the second. The RTL of release 2.0 was frozen at
commit 42d1b5f, and the die areas as built from it are 78,216 um2 (330.3 x
236.8 um) and 71,209 um2 (300.7 x 236.8 um).

Release 2.1 is a metal-only change on the layouts of release 2.0. It adds the
write-only register ``IRQ_SET``, through which firmware raises each interrupt
without traffic, and the ``STATUS`` bit ``TONE_WAIT``, which tells the FFT's
integrators whether the tone stream was ever held. Both are specified in the
interface specification, and neither adds a clock-domain crossing. Release
3.0 carries both in its RTL.

Release 3.0 is the 1,228.8 MHz speed grade of both revisions. Its RTL was
frozen at commit 47cab60 (run ``freeze-3-0``), after its timing changes:
the tone writer's per-bank copies, the transform's per-quarter read
selects, the four-word power sum, the report unit's prepared words, and in
the sequencer the second half's first tone summed while the group's fields
load and the group gap's saturation flag set one count ahead.
At ``LANES = 2`` the frozen RTL gives 53,589 standard cells (12,879
flip-flops and 135 clock gates) and 24 macros, with 9,181.4 um2 of standard-cell area in the
scan-inserted netlist (release 2.0: 52,025 cells and 8,962.5 um2). The testbench, locked since
the release's first step, passes 16 of 16 runs at 813.8 ps with a group
period of 1,892 cycles. Coverage is 98.9% of lines (1,665 of 1,684) and
98.1% of branches (742 of 756). The two mutant draws give 28 of 30 and 19
of 20 killed, with the same three survivors as release 2.0, and the eight
planted faults are all caught.

At the freeze the outline was derived from the scan-inserted netlist by
the outline rule, 51% at a core aspect of 1.4:1 for the first revision and
56% at the first revision's core height for the second:

=========== ======================== ========================
Quantity    First revision           Second revision
=========== ======================== ========================
utilization 50.97%                   56.00%
core        329.076 x 235.170 um     299.538 x 235.170 um
die         331.236 x 237.330 um     301.698 x 237.330 um
die area    78,612 um2               71,602 um2
=========== ======================== ========================

The sign-off limits still hold release 2.0's die areas, so both die-area
goals stay listed as pending until the limits take release 3.0's outline.
A change to the RTL after the freeze needs a reason from a report or a
failing test. One was made: the report unit takes the record index of a
report's last word in four bits (commit 01a692a), because the
four-state runs of the testbench found that word unknown. The final
netlists of the closing run ``closing-11`` are proved equal to the corrected
RTL, and the closing run ``closing-12`` signed off the corrected RTL with the
same layouts.
