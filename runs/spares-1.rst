Spare cells
===========

Release 2.0 reserves spare cells for later metal-only changes. The stage
``3_4_spares`` (``flow/spares.tcl``) runs in both revisions after the
timing-driven global placement, and the detailed placement legalizes the
spares with the logic. The mix, count and pitch are derived in the
integration notes from release 1.1's change, 36 gates and 7 scan
flip-flops near the register file.

Each cluster holds 12 gates (3 INVx1, 2 NAND2x1, 2 NOR2x1, AO21x1, OA21x2,
AO22x1, XOR2x1, BUFx2), 3 SDFHx1 and one TIELOx1, 16 cells on 4 rows around
its grid point, all named ``spare_cNN_...``. The gates' inputs and the
flip-flops' data, scan input and scan enable are tied low, and every output
is open. The gates and ties are ``dont_touch``. The flip-flops are not, and
their clock pins are on ``clk``, so that the tree builder balances them with
the registers. The grid is 11 by 2 clusters over the band, 2 by 3 over each
of the two east regions beside the macro rows, and 1 by 3 in the 4 um strip
of the sine stack's channel: 37 clusters, 592 cells and 80.9 um2 in each
revision, by the same names.

``make`` stops the stage if a revision's grid gives another count.

Clock pins
----------

The first version of the stage tied the flip-flops' clock pins low as well.
The timer then reported every one of them as an unclocked register, which
the sign-off's ``constrained`` check does not accept (``check_setup`` on the
first revision's placed database)::

    Warning: There are 111 unclocked register/latch pins.
      spare_c00_sdfhx1_0/CLK
      ...

With the clock pins on ``clk`` the same query lists no unclocked register.
The 111 spare flip-flops then count as sinks of the clock tree (12,438 clk
sinks against 12,327), and the project's insertion check measures them as
any other register. The scan-shift and floorplan checks leave out exactly
the ``spare_`` cells, since the spares are in no chain.

Reach
-----

``scripts/spare_reach.py`` counts, for every logic cell of a final layout
(macro clock gates left out), the clusters whose centre lies within 50 um.
On the layouts of the closing run ``closing-7``:

============================================= =============== ===============
Figure                                        First revision  Second revision
============================================= =============== ===============
logic cells                                   61,785          61,921
clusters within 50 um of any cell, at least   2               2
cells with 3 clusters within 50 um            99.2%           99.9%
3 clusters within, for every cell             71.0 um         68.4 um
``u_ahb``: 3 clusters within                  50.8 um         32.4 um
============================================= =============== ===============

Three clusters hold 36 gates and 9 flip-flops, the size of release 1.1's
change. The cells farthest from a third cluster are repair buffers in the
sine stack's strip at the south core edge.

spares-b: no clusters in the strip
----------------------------------

The first revision's global routing ends with a few gcell edges one track
over the router's reserve, four of them over the east edge of the lower sine
macro on M6. A run with the strip's three clusters moved into a band of 12
by 2 (36 clusters, run ``spares-b``) left the same edges over the sine macro
(four, at y 17 to 25 um), so the strip clusters are not their cause, and the
strip keeps its clusters: without them its cells had no cluster within 50 um
(3 clusters within 101.6 um). Detailed routing is clean in both runs.

The map of the first revision's clusters is ``doc/images/greenockite_spares.png``
(``make doc-pictures``):

.. image:: ../doc/images/greenockite_spares.png
   :width: 600
