Functional ECO of Release 1.1
=============================

Release 1.1 adds ``IRQ`` bit 2 (OVERFLOW) as a functional ECO on the routed
databases of Release 1.0.1, one for each revision (levels
``greenockite_eco`` and ``greenockite_b_eco``). The patched RTL (``eco/``)
is synthesized with the release's own script and settings, so that register
names match. ``scripts/eco_cones.py`` compares the two synthesized netlists
and writes the patch, and ``flow/functional_eco.tcl`` carries it into each
routed database: it adds the cells, rewires the changed registers' data
inputs, sweeps the gates left without a load, places the new cells with
every Release 1.0.1 cell locked, joins the new flip-flops to the scan chains
and the clock tree, repairs hold on the new paths only, routes the touched
nets incrementally and fills. The base finishing stage then writes the final
database and every hand-off view.

Three runs decided the patch. Each was judged by ``signoff run
signoff/LEVEL_eco.toml --only ...`` with its own output folder.

eco-a: base gates reused by random patterns
-------------------------------------------

The first patch found the changed endpoints by simulating both synthesized
netlists with 8,192 random patterns on registers, ports and macro outputs,
and reused any base gate whose pattern response equalled that of a net in a
changed cone. It added 28 cells (21 gates, 7 scan flip-flops). A first try
connected two new gates straight to the port nets ``ahb_haddr[3]`` and
``ahb_hwdata[2]`` and failed ``electrical`` (port buffers); the patch now
joins a port behind its existing input buffer. Timing, ``frozen`` and
``electrical`` then passed, but the equivalence checks failed (run
``try1``)::

    FAIL  equiv        5 of 6 items passed, 254 s
            fail registers: 1 of 12641 registers' next states differ from the synthesised netlist: u_ahb.ahb_hrdata[2]
    FAIL  rtl          5 of 6 items passed, 415 s
            fail registers: 1 of 12642 registers' next states differ from the RTL: u_ahb.ahb_hrdata[2]
    FAIL  crossings    7 of 8 items passed, 86 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: u_descrambler.g_lane[1].table_2[31] (clk) to u_ahb.ahb_hrdata[2] (hclk).

One reused gate agreed with the new logic on every random pattern but
differs where the register read decode selects ``IRQ``, an address that
random patterns reach too rarely. It brought a descrambler table register
into the read data of bit 2, which the crossing check saw as a new clk to
hclk path.

eco-b: reuse only where the structure matches
---------------------------------------------

The second patch reused a base gate only where a digest of its whole cone
(cell functions, pins and leaf registers or ports) equals that of the new
net, so that equal logic is certain. It added 68 cells (61 gates, 7 flops)
and removed 2, and ``equiv``, ``rtl``, ``crossings``, ``frozen``, ``slack``
and ``electrical`` passed on both levels (run ``try2``). The project checks
on these layouts failed the utilization target by 0.002 points in the first
revision (51.002%) and 0.008 points in the second (56.008%), from the 7.7
um2 that the patch added.

eco-c: reuse where the function is proved equal
-----------------------------------------------

The patch kept now reuses a base gate of another structure where the
truth tables of both nets, over the union of their leaves (at most 16),
are equal; structural matches are taken first. The random patterns only
propose the candidates. The changed cones then need 43 cells:

=============================== ===========================================================
Item                            Count
=============================== ===========================================================
changed endpoints               9: the data inputs of ``u_ahb.ahb_hrdata[2]`` and
                                ``u_ahb.irq``, and of the 7 new registers
new registers                   ``u_sequencer.overflow_found``, ``overflow_toggle`` (clk);
                                ``u_overflow_sync.stage1``, ``stage2``,
                                ``overflow_toggle_seen``, ``u_ahb.irq_status[2]``,
                                ``u_ahb.irq_enable[2]`` (hclk)
cells added                     43: 7 SDFHx1, 13 INV, 5 AND2, 2 AND3, 2 AO21, 1 AO221,
                                1 AO32, 1 AO33, 1 AO331, 2 AO332, 2 NOR2, 1 OA331, 4 OR2,
                                1 OR5
base cells at the cones' edges  29 pins of base gates and registers, 12 of them gates of
                                another structure proved equal, and 8 port buffers
cells removed                   2: ``_089703_`` and ``_089396_`` (AO32), the old data
                                drivers of ``u_ahb.ahb_hrdata[2]`` and ``u_ahb.irq``,
                                which drove nothing else
cells resized, moved            0, 0
hold buffers                    0
nets rerouted (stage's count)   101 (first), 99 (second)
router markers, antenna         0, 0
=============================== ===========================================================

New flip-flops join the chain of their clock that runs nearest, never as a
chain's last register, and the second revision takes the first one's places
so that both keep one chain description:

=============================== ===== =================================================
Register                        Chain After
=============================== ===== =================================================
``u_sequencer.overflow_found``  5     ``u_sequencer.resource_set[4][2]``
``overflow_toggle``             4     ``u_sequencer.set_passes[1][1]``
``u_ahb.irq_enable[2]``         7     ``u_cdc.held_wdata[51]``
``u_ahb.irq_status[2]``         7     ``u_cdc.held_wdata[46]``
``u_overflow_sync.stage1``      7     ``u_report_sync.stage1``
``u_overflow_sync.stage2``,     7     ``u_cdc.u_acknowledge_sync.stage1``
``overflow_toggle_seen``
=============================== ===== =================================================

Chains 4 and 5 grow from 1,757 to 1,758 flip-flops and chain 7 from 329 to
334. Each new flip-flop hangs on the nearest leaf net of its clock's tree;
all seven are on ungated branches, as in the synthesized netlist.

Run ``try4`` judged this patch on both levels (``--only
equiv,rtl,frozen,crossings,slack,electrical``), and every check passed::

    PASS  crossings    8 of 8 items passed, 143 s
    PASS  frozen       5 of 5 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  electrical   13 of 13 items passed, 475 s
    PASS  slack        39 of 39 items passed, 477 s
    PASS  rtl          7 of 7 items passed, 907 s

(first revision; the second gave the same counts). The sign-off's own
figures of the change:

=================== ============== ==============
Figure              First          Second
=================== ============== ==============
cells_added         43             43
cells_removed       2              2
cells_resized       0              0
cells_moved         0              0
nets_rerouted       117            110
=================== ============== ==============

The sign-off counts more rerouted nets than the stage touched (101 and 99),
because the router also moved neighbouring wires to reach the new pins.

Worst paths in ps, slow corner for setup and fast corner for hold, before
(``closing-3``) and after (``try4``):

=========== ===== ====== ====== ====== =========================================================
Level       Mode  Check  Before After  Worst path after
=========== ===== ====== ====== ====== =========================================================
first       func  setup  27.1   29.0   ``report_ready`` to ``u_report.report_data[28]``
first       func  hold   11.5   11.4   ``ahb_hwdata[12]`` to ``u_ahb.twiddle_stage0[12]``
first       shift setup  289.5  288.0  ``u_cdc.held_target[0]`` to ``u_cdc.return_data[2]``
second      func  setup  40.7   40.4   ``report_ready`` to ``u_report.report_data[15]``
second      func  hold   12.0   12.0   ``u_search.tag_tap[2][0]`` to ``u_search.tag_tap[2][1]``
second      shift setup  174.4  173.9  ``u_cdc.held_part[0]`` to ``u_ifft.cfg_rdata[6]``
=========== ===== ====== ====== ====== =========================================================

The worst paths are those of Release 1.0.1; no new path is among them. The
first revision's worst setup path gained 1.9 ps with the same cells, so the
difference lies in the extracted wiring of its nets, which the router may
have moved as neighbours; this was not traced further. The second revision
lost 0.3 ps, within the 10 ps that the change may cost.

Utilization
-----------

The utilization target counts the scan-inserted netlist's cells and macros
over the core, which Release 1.1 cannot change. With the 43 cells of the
patch the first revision stands at 50.999% against 51%, and the second at
56.004% against 56%, over its target by 3.1 um2 of cells. The second
revision's outline left 2.33 um2 below 56% (55.9967%), and the seven new
scan flip-flops alone take 2.55 um2 (0.3645 um2 each), so no patch of this
change meets the second revision's target in its frozen outline. The three
patches above gave 28, 68 and 43 cells; the second missed both revisions'
targets, and the kept one misses only the second revision's.


What was not run or stays open
------------------------------

- The whole sign-off of both ECO levels, the equivalence of the two ECO
  netlists and the project checks on the ECO layouts are the closing run of
  Release 1.1, recorded on its own.
- The second revision's utilization target is missed by 0.004 points, as
  above; the first revision's is met.
- The function checks (``design``, ``bench``, ``coverage``, ``mutants``,
  ``gatesim``) ran first on the 68-cell patch of ``eco-b`` (run ``try3``,
  first revision) and passed; the closing run ran them on this patch and
  they passed again on both levels.
