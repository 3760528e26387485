Macro clock gates at their pins
===============================

Release 2.0 gates each memory macro's clock with an ICGx8DC cell in its SRAM
wrapper. The first revision was taken from synthesis through the clock tree
twice, with the gates placed two ways, and judged on the flow's own clock
report of the tree stage (``4_cts.clock.txt``, every sink at each corner).
Both runs used the RTL of the release 2.0 freeze and no spare cells.

gates-a: each gate on the nearest free site
-------------------------------------------

The floorplan put each gate on the free row site nearest its macro's clock
pin. That pin lies at the outer end of the macro's pin edge, next to the
core edge, and the 10 um channel in front of the pin edge holds no rows, so
20 of the 24 gates landed at the channel's mouth in the band, 83 to 86 um
from their pins (the two sine gates found rows 6.6 um away, the table's
12.6 um, two others 21 to 23 um). The gate then drives the whole length of
the channel::

    slow     clk   sinks 12327  late max  312.0 ps  ...  slew max 182.4 ps (u_tone_buffer.g_bank[3].u_ram.u_macro/clk)  macros  220.4 to  277.1 ps
    typical  clk   sinks 12327  late max  238.8 ps  ...  slew max 170.1 ps (u_tone_buffer.g_bank[3].u_ram.u_macro/clk)  macros  165.0 to  222.1 ps

The slew stays under the macro Liberty's limit of 227 ps, where the macro's
timing tables end. Release 1.0.1's buffers at the same places showed 300.2 ps
at this stage and 131.6 ps once routed, at the typical corner.

gates-b: each gate at its pin
-----------------------------

The floorplan now keeps a gate on a free row site only within 10 um of the
pin. Elsewhere it cuts a short row of its own across the channel, on the
row nearest the pin, 2 um from both macros (the small-macro grid's halo):
a tap at each end, the gate at the pin's side and decap cells in the rest,
all fixed, so that no other cell is placed into the channel. 22 gates stand
in such rows, 2.5 to 2.7 um from their pins; the two sine gates keep their
rows 6.6 um away. The tree stage hangs the gates' clock pins on the register
tree as it did the macro pins::

    slow     clk   sinks 12327  late max  309.0 ps  ...  slew max  45.9 ps (u_search.u_average.g_entry[18].stored[22]$_DFF_P_/CLK)  macros  227.1 to  281.1 ps
    typical  clk   sinks 12327  late max  235.8 ps  ...  slew max  37.3 ps (u_tone_writer.port_data[46]$_DFF_P_/CLK)  macros  171.4 to  219.5 ps

===================================== ============== ==============
After the tree, first revision        gates-a        gates-b
===================================== ============== ==============
gate to clock pin                     up to 86 um    2.5 to 6.6 um
worst clock slew, slow corner         182.4 ps       45.9 ps
worst clock slew, typical corner      170.1 ps       37.3 ps
macro arrivals, slow corner           220 to 277 ps  227 to 281 ps
mean of all sinks, slow corner        276.4 ps       267.2 ps
setup WNS, slow corner                +8.9 ps        +11.0 ps
hold WNS, fast corner                 +10.0 ps       +10.0 ps
===================================== ============== ==============

The worst slew is now at a register, not at a macro. The short rows passed
the flow's supply check and the floorplan check's keep-out and channel
items, and the router routed the layout with them to zero violations. The
gates-b placement is the one kept; the closing run's figures are in
``closing-7``.
