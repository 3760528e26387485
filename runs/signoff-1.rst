First whole sign-off of the first revision
==========================================

The first layout of ``greenockite`` that reached GDS was signed off in full
(``signoff run signoff/greenockite.toml``). Its RTL was the working tree
between commits f48db55 and b320c37, with the search change that b320c37
holds. Timing, electrical checks, placement, routing, DRC and LVS passed.
Five checks failed.

========== ===================================================================
Check      Report line
========== ===================================================================
gatesim    ``ERROR 1.8 ns: report stream: header 0d50e9ac has reserved bits
           set`` (every run, from random starts and from all ones)
structure  ``8 unread inputs not listed under [[allow]] what =
           "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2],
           ahb_hprot[0], ahb_hprot[1] and 3 more``
crossings  ``898 crossings with no [[crossing]] entry``, among them
           ``rst_n (asynchronous) to u_cdc.held_wdata`` and ``hrst_n
           (asynchronous) to u_ahb.ahb_hreadyout``
ir         ``drop/VSS 4.4173 % (at most 3), 30.9 mV at
           u_sequencer.u_table.u_macro``; VDD 3.65%
record     no row in ``runs/signoff.csv`` yet
========== ===================================================================

Diagnosis and fixes
-------------------

The gate-level runs start from random register values. The report
monitor accepted a word that the netlist offered 1.8 ns into the run,
before either reset had reached the logic, and judged its framing. The
monitor now leaves the stream unjudged until the clk domain has been in
reset, apart from its check that the outputs are low during reset.

The reset synchronizers had a test-mode bypass, ``reset = test_mode ?
!reset_n : !hold2``. Synthesis merged that multiplexer into the logic of
the flip-flops it resets, so case analysis on ``test_mode`` no longer
blocked the raw pin and the crossings check saw ``rst_n`` and ``hrst_n``
reach functional flip-flops directly. Test mode now holds the
synchronizers' asynchronous clear off and the functional reset comes only
from the last plain stage, which scan controls.

The AHB-Lite slave reads neither ``HBURST`` nor ``HPROT``, and only
``HTRANS[1]``. They are listed with that reason. Every remaining crossing
is listed with its scheme: synchronizers for the enable, the handshake
levels and the interrupt toggles, reset chains for both resets, and
qualified data for the handshake's held fields, its read data and the
configuration captured at enable.

The drop peaks at the resource table, the smallest macro, at the
north-east end of the north row. It is open and stands in the pending
list with its figure.

Figures
-------

===================== ==========================
Figure                Value
===================== ==========================
setup slack, SS func  +26.8 ps
hold slack, FF func   +8.7 ps
clock latency, SS     229.5 ps mean
clock skew            41.9 ps
clock slew            36.8 ps
utilization           52.5% (taps included)
power                 154.0 mW (133.3 mW macros)
DRC, router markers   0, 0
mutants               26 of 30, control 18 of 20
lines, branches       98.7%, 97.7%
===================== ==========================
