Metal-only ECO of Release 2.1
=============================

Release 2.1 adds ``IRQ_SET`` and ``STATUS.TONE_WAIT`` to Release 2.0 in
metal only, on both revisions' routed databases (levels ``greenockite_eco``
and ``greenockite_b_eco``). The patched RTL (``eco/rtl.patch``) is
synthesized with the release's own script and settings, so that register
names match. ``eco/spares.txt`` builds each changed cone from spare cells and
``scripts/eco_spares.py`` resolves it in both routed netlists, checks every
register and macro input against the patched synthesis by simulation, and
writes each revision's change list, scan chain description and ECO netlist.
The ECO stage (``eco.mk``) then routes the changed nets in a scratch session
and splices their new branches into the release 2.0 DEF
(``scripts/eco_splice.py``, ``flow/eco_route.tcl``); the DEF is read back
into a database and the base finishing stage writes the final layout and
every hand-off view. The figures below come from the layouts that commit
2baccce builds, made in the working tree before its closing run, and from
sign-off runs ``--only`` with their own output folders: ``try2`` (frozen,
equiv, slack, electrical, parasitics, before the last splice fix),
``try3`` (parasitics) and ``try4`` (drc, lvs, routing, frozen, goals). The
closing run is recorded in ``closing-9``, and ``closing-10`` repeated it on
the same layouts with the planted faults added.

Cones
-----

The patched synthesis has one register more than Release 2.0
(``u_tone_writer.tone_wait``). The equivalence checker, run on the two
syntheses, found 42 changed next states in hclk and left
``cfg_rdata[19]``, which reads the new register, uncompared; a simulation
of both syntheses with AHB transfers held in the register page found the
same 42 and ``cfg_rdata[19]``:

================================ ===================================================
Registers                        Change
================================ ===================================================
``ahb_hreadyout``,                an OKAY transfer at 0x0018 (T) keeps HREADYOUT,
``ahb_hresp``, ``error_first``   clears HRESP and holds ``error_first``
``pending_write[2:0]``           a write in T takes code 7, out of reset
``ahb_hrdata[31:0]``             a read in T loads 0; a read of ``IRQ`` in the data
                                 phase of code 7 sees the bits it sets (bits 0 to 2)
``irq_status[2:0]``, ``irq``     code 7 sets the bits written as 1, and ``irq``
                                 follows the new status under ``IRQ_EN``
``u_sequencer.cfg_rdata[19]``    the status word carries ``TONE_WAIT``
``u_tone_writer.tone_wait``      new, set from ``port_valid && !port_taken &&
                                 engine_active``, cleared by reset and at an
                                 enable rise
================================ ===================================================

Synthesis decodes ``pending_write`` in full, so code 7 was already no
write for every other register, and ``ahb_hrdata[31:3]`` change only
through their common load select, which the change widens with one gate.

Spares
------

The recipe takes 50 spares of ten clusters, the same names in both
revisions: 11 NAND2, 11 NOR2, 7 AO21, 7 AO22, 5 OA21, 4 INV, 4 BUFx2 and
one SDFHx1. No spare AND or OR exists, so an OA21 with both A inputs joined
serves as an AND and an AO21 or AO22 with joined inputs as an OR.

========== ======= ==================================================================
Cluster    Spares  Logic
========== ======= ==================================================================
c33        9       the 0x0018 decode's last stages, T and its inverse, HREADYOUT,
                   the HRDATA load select, the IRQ read select, HRDATA[2]'s buffer
c35        7       the upper-address decode, HRESP, ``pending_write[1:0]``
c34        6       the size and transfer term, ``error_first``, the write of code
                   7, ``pending_write[2]``, the enabled set bits of ``irq``
c36        7       code 7 with and without reset, ``irq_status[1:0]``
c32        7       ``irq_status[2]``, the read of the set bits, ``irq``
c31        4       ``STATUS`` bit 19 in ``cfg_rdata``, HRDATA[0]
c20        3       HRDATA[2:1], the buffer of the hclk reset
c15        5       the ``TONE_WAIT`` flip-flop (``spare_c15_sdfhx1_2``) and its
                   set and clear logic
c17, c19   1, 1    buffers on the long branches of ``TONE_WAIT`` and the clear
========== ======= ==================================================================

.. image:: ../doc/images/greenockite_eco_map.png
   :width: 640
   :alt: used spares (red), rewired registers (blue) and new connections (orange) of the first revision

The second revision's map is ``doc/images/greenockite_b_eco_map.png``
(``make eco-pictures``). Before routing, the first revision's ECO netlist
was proved equal to the patched synthesis by the equivalence checker
(EQUIVALENT, strict, with ``scan_en`` and ``test_mode`` held at 0), and the
sign-off's ``equiv`` check passed on both ECO levels (runs ``try2``).

``TONE_WAIT`` is held in true polarity: the SDFHx1 has only QN, so its
set and hold terms read ``!tone_wait`` and the ``STATUS`` gate takes it
inverted, and its data input carries the clear, as it has no reset pin.
Its clock pin was already on ``clk`` and balanced by the tree.

Chain stitch
------------

The flip-flop joins the clk chain whose link lies nearest to it in both
revisions, before ``u_descrambler.g_lane[0].tone_2[8]`` in chain 2: its SI
takes that flip-flop's old scan input net, its QN drives the flip-flop's
SI, and its SE joins that flip-flop's scan enable net. Chain 2 grows from
1,757 to 1,758 flip-flops, which the ECO levels' ``scan_chains.txt`` lists,
and the project's scan-shift check traces every chain of both ECO
layouts with that description (closing run ``closing-9``).

Routing and the reroute bound
-----------------------------

The scratch session reads the patched DEF with every unchanged net as
special wiring and routes the changed nets on M2 to M5 only. Each changed
net keeps its wiring: a piece of kept wiring is reached at one of its M2 to
M5 shapes, made a pin of the net in the scratch layout; a VIA12 on a pin
that changes net moves with the pin; a branch to a pin that leaves a net is
pruned back to where it joins the rest. The router then left no marker, in
7 to 10 s a revision. The splice puts the new branches into the patched DEF,
splitting kept wires where a branch meets them and dropping pieces that the
router laid again over kept wiring, and a comparison of its own
(``scripts/eco_compare.py``) requires every unchanged net and every line
outside the nets to be byte for byte the release 2.0 DEF, and changed nets
to differ only on M2 to M5 and V1 to V4.

The scratch session lists 109 changed nets in each revision, which is the
bound of the goal ``nets_rerouted``:

====================================================================== =====
Changed nets                                                           Count
====================================================================== =====
new nets, one at each used spare's output                              50
existing nets that gain a branch to a spare input or the scan enable   33
old next-state nets of the 14 rewired registers, which lose the        16
register's pin and gain a spare input; the HRDATA load select, which
moves its load; the chain link, which gives the next flip-flop's SI
to the spare
tie nets of the ten clusters, which lose spare inputs                  10
total                                                                  109
====================================================================== =====

The sign-off's ``frozen`` check counted ``nets_rerouted`` 109 on both
levels and ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0; ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline`` and every frozen layer but M1 passed. ``drc``
(0 markers beyond the stock rules, router violations 0), ``lvs`` and
``routing`` passed on both levels (run ``try4``).

Masks
-----

``scripts/gds_layers.py`` compared each revision's release 2.0 and 2.1 GDS
(``make check-eco-masks``). Shapes changed on M2, M3, M4, M5 and V1 to V4,
and on M1 by the enclosures of new VIA12s; every other layer is shape for
shape as it was. The merged M1 geometry is identical: each new VIA12's M1
enclosure lies inside the cell pin it lands on. So the masks that change are
the eight of M2 to M5 and V1 to V4. The check was seen to fail on a copy of
the first revision's ECO GDS with one M1 rectangle added (``FAIL mask M1: 1
polygons and 0.003600 um2 differ``).

The sign-off's ``frozen`` check counts each new VIA12 as an M1 change
(74 and 72 in the two revisions): one on each used spare's output, an M1 pin
that no via reached before, and one on each spare input whose tie via could
not be kept. No spare-cell change in this kit avoids them, so the item is
listed in ``signoff/pending`` as a tool item, with ``make check-eco-masks``
standing in.

Timing on the new paths
-----------------------

Worst slack at each rewired data input, release 2.0 against release 2.1
(``make eco-paths``: one corner a session, the flow's extracted wiring;
setup at the slow corner, hold at the fast one, ps):

================================ =================== ===================
Data input                       First revision      Second revision
                                 setup / hold        setup / hold
================================ =================== ===================
``ahb_hreadyout``                819.8 → 632.2 /      825.2 → 681.7 /
                                 66.1 → 94.9          65.0 → 85.0
``ahb_hresp``                    791.9 → 599.8 /      801.1 → 640.1 /
                                 47.9 → 104.5         42.5 → 90.1
``error_first``                  826.4 → 658.0 /      847.9 → 728.3 /
                                 57.5 → 112.9         52.6 → 87.2
``pending_write[2:0]``, worst    801.2 → 516.9 /      782.1 → 599.0 /
                                 23.7 → 96.1          23.1 → 70.7
``irq_status[2:0]``, worst       1031.9 → 737.9 /     1028.6 → 846.4 /
                                 64.4 → 101.8         54.3 → 87.9
``irq``                          951.7 → 599.1 /      979.6 → 705.8 /
                                 60.9 → 117.1         49.5 → 102.8
``ahb_hrdata[2:0]``, worst       690.5 → 218.7 /      678.5 → 297.7 /
                                 35.4 → 104.0         34.3 → 100.5
``ahb_hrdata[31:3]``, worst      643.5 → 507.7 /      673.3 → 540.9 /
                                 32.4 → 32.5          28.8 → 28.7
``cfg_rdata[19]`` (clk)          260.8 → 174.1 /      292.7 → 111.7 /
                                 54.8 → 86.0          51.7 → 108.8
``TONE_WAIT`` flip-flop (clk)    new: 416.1 / 76.8    new: 306.7 / 59.5
================================ =================== ===================

The hclk paths have a 2.5 ns period and lose up to 530 ps to the spare
gates and their branches; the clk paths keep over 110 ps of setup. Hold
grew on every rewired path, since the spare gates add delay, so no hold
buffer was needed. The sign-off's timing of both ECO levels is that of the
closing run ``closing-9``.

Attempts that failed
--------------------

- ``irq`` first took a new next state of its own, so its old next-state net
  kept only its driver, and pruning left a lone VIA12 below the minimum
  area. The recipe now keeps the old next state and adds the set bits.
- A branch to ``irq_enable[2]``'s next-state net, wired by one M2 wire over
  its two pins, had no shape to reach; the spare now takes the enable
  flip-flop's output through a spare inverter.
- The tie nets of two clusters (c15 and c35) kept a jumper between two tied
  inputs, on wired pins only, which no pin of the scratch layout could
  reach. Such a piece now goes back to the router, and its pins become pins
  to reach.
- The sign-off's ``parasitics`` check found five changed nets in parts
  (``net34``, three tie nets and one more): the new branches ended on the
  middle of kept wires, and in places the router had laid a piece again
  over kept wiring, which closed a loop that the extractor broke. The
  layout tool's own extraction saw them whole. The splice now splits kept
  wires at every meeting point and drops the repeated pieces, and the check
  passed on both levels (run ``try3``).
- ``electrical`` found five input slews over 320 ps at the slow corner, on
  the long branches of the hclk reset flip-flop's output, the clear near
  the sequencer and HRDATA[2]'s old next state; three spare buffers now
  drive those branches, and the finishing stage reports no violation.

Weaknesses
----------

- The scratch layout differs from the real one in two places: a kept wire
  on a pin that is already wired is cut back 36 nm from it, and a VIA12
  that moves with its pin is kept only 40 nm clear of the old net. Both
  distances are estimates; the sign-off's DRC passed on both ECO layouts,
  but a sampled deck can miss a local fault.
- The router does not know the kit's M4.S.5 parallel-run rule. A clip of
  the deck run on an earlier trial layout of the second revision found one
  such marker pair beside a new branch; the sign-off does not judge the
  rule, and the closing run's layouts were not clipped for it.
- Two tie nets (clusters c20 and c35) close a loop in their wiring after
  the router rejoined their pieces; the extraction reads them whole, and
  the loop carries only the tie level.

What was not run here
---------------------

The whole sign-off of the four levels, the equivalence of the two ECO
netlists, the project checks on the ECO layouts, the release runs and the
further DRC draws are those of the closing runs ``closing-9`` and
``closing-10``.
