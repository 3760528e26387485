Second whole sign-off of both revisions
=======================================

Both revisions were rebuilt from the RTL of commit 77a5668, which carries
the reset synchronizers without the combinational test bypass, and signed
off in full. The flow was that of commit 8585d0f.

First revision: 27 checks passed. ``crossings``, ``structure`` and
``gatesim``, which failed in the first run, pass. ``ir`` fails as before
and ``record`` has no row yet.

Second revision: as the first, and ``frozen`` fails::

    logic 2363 changes: u_ahb.ahb_hrdata[0] (its logic differs from
    _061821_.Y, _061829_.Y on), ...

The second revision is placed and repaired on its own outline from the
first revision's stitched netlist, and its timing repair restructures
gates, where the frozen logic check allows only sizes, buffers, inverter
pairs, clones and pin swaps. The two final netlists were then proved equal
register by register in functional mode (``make revision-equivalence``:
EQUIVALENT, mode strict, 12,745 registers paired, 5 s), so the function is
the same; the frozen check stays open until repair of the second revision
keeps to the first revision's gates.

The static drop stays at 4.4% (VSS) and 3.7% (VDD) on the first revision
and 4.5% and 3.8% on the second, highest at the resource table macro. The
drop over the logic band is 8 to 15 mV and over the west macro rows 15 to
22 mV, so the table's connection to the grid and the M8 and M9 straps
between bumps both count. No change to the grid was tried in this run.

===================== =========== ===========
Figure                First       Second
===================== =========== ===========
setup slack, SS func  +28.6 ps    +36.6 ps
hold slack, FF        +0.7 ps     +8.0 ps
clock latency, SS     233 ps      235 ps
static drop           4.44%       4.55%
die area              78,114 um2  71,179 um2
DRC, router markers   0, 0        0, 0
===================== =========== ===========
