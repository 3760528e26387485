Recorded sign-off of both revisions
===================================

Both revisions were signed off in full with ``--record`` on the layouts of
the RTL of commit 77a5668 and the flow of commit 8585d0f, and their figures
stand in ``runs/signoff.csv``.

``greenockite``: ``SIGNOFF OPEN greenockite (not signed off): 27 passed;
open: ir``. ``greenockite_b``: ``SIGNOFF OPEN greenockite_b (not signed
off): 27 passed; open: frozen, ir``.

::

    fail drop/VSS: 4.4391 % (at most 3), 31.1 mV at u_sequencer.u_table.u_macro (268.18, 227.904)
    fail drop/VSS: 4.5481 % (at most 3), 31.8 mV at u_sequencer.u_table.u_macro (268.18, 227.904)
    fail logic: 2363 changes: u_ahb.ahb_hrdata[0] (its logic differs from _061821_.Y, _061829_.Y on), ...

======================= ============ ============
Figure                  First        Second
======================= ============ ============
setup slack             +28.6 ps     +36.5 ps
hold slack              +12.3 ps     +12.0 ps
power                   154.4 mW     154.3 mW
wire length             682 mm       684 mm
die area                78,114 um2   71,179 um2
======================= ============ ============

The drop was not worked on in this run; it stays open as in ``signoff-2``.
The sign-off adds each macro's locked power to the macro's own Liberty
power (about 3.2 mW), so a 256x128 macro counts about 5.7 mW where the
specification assumes 2.5 mW. A scratch re-solve of the first revision's
VSS rail in the layout tool, with the macros at the specification's figures,
gave 1.74%; at the sign-off's power, about 10.8 mV of the drop lies in M7
and its vias and 9.6 mV in M6 and the M5 to M6 vias, and halving their
resistance alone gave 3.14%. The scratch run is not part of the flow.

The frozen logic difference comes from the setup repair at placement,
which remaps gates differently on each outline. A scratch rebuild of both
revisions with that repair limited to sizing and buffering passed the
frozen check, with setup at +34 and +35 ps; it is not yet in the flow.
Power, and with it the drop, rests on the macros' typical-only views and the
specification's macro powers, so both are estimates.
