Placement at the real clock
===========================

The first placements of the whole block ran at 904.2 ps on the RTL as it
was being written, before its first commit, so their RTL is not in the
history. They decided the synthesis margin and three RTL changes.

The run ``place-1`` missed setup at the slow corner by 113 ps after
detailed placement. Its worst paths were:

=============================================== ========= ===================
Path (start, end)                               Slack     Cause
=============================================== ========= ===================
``u_search.pair`` to ``span`` / ``word_total``  -144 ps   two 34-bit ripple
                                                          adds in series
``u_sequencer.state`` to ``ds_first_tone``      -64 ps    a decoded state with
                                                          48 loads feeding an
                                                          adder
``u_ifft.twiddle_word`` to the first            -37 ps    twiddle word into
multiplier                                                the first product
=============================================== ========= ===================

The three units were restructured before the first RTL commit, and none of
these paths appears in later placements; the individual changes were not
recorded. Synthesis then ran with a 10% late derate, 5% above the layout's, which on
the same RTL moved placed WNS from -113 to -27 ps, and a setup repair step
was added between repair_design and detailed placement.

======== ========== ==================================================
Run      WNS (SS)   Note
======== ========== ==================================================
place-1  -113 ps    no synthesis margin
place-2  +22.4 ps   first revision, with margin and repair at placement
place-2  +15.4 ps   second revision, from the first's stitched netlist
======== ========== ==================================================

Placed WNS varied by about 40 ps between placement densities tried, so the
margin is kept rather than taken as slack.
