Closing run closing-6
=====================

The first closing run of Release 2.0 was one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit b7631ae, with ``build/``
linked to an empty folder. It built both revisions from the RTL of the
release 2.0 freeze to GDS and views, signed off both levels, proved the
revisions equal and ran the project checks. It started at 22:37:55 and ended
at 23:28:03 with ``make signoff: FAIL: project-checks`` (exit 2).

Its layouts equal those of the working build in which the flow was tried,
byte for byte (``final.def`` SHA-256 prefixes 12954f99a010 and
a4cb52ef5e71).

::

    SIGNOFF OPEN greenockite (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN greenockite_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    EQUIVALENT (mode strict)
    FAIL  greenockite shift slow hold: read back 33.3 ps at u_tone_writer.skid_second[66]$_DFFE_PP_/SI, sign-off 29.8 ps, difference +3.5 (allowed -15 to +3)
    sdc readback: FAIL, 1 of 44 items failed
    make signoff: FAIL: project-checks

Both levels left open only the goal ``die_area_um2``, which
``signoff/pending`` lists (78,216 and 71,209 um2 against release 1.0.1's
78,115 and 71,179 um2). Every other project check passed: scan shift 20
items, reset 21, clk insertion 12, macro clock 52, SLVT share 2, utilization
5, clock slew 2, pins 13 and timing models 54.

Cause and fix
-------------

The constraint read-back check times the hand-off netlist in a session of
its own and compares its worst slack with the sign-off's. In shift mode
``scan_en`` is held at 1 by case analysis, and the timer passes no clock edge
through a clock gate whose test enable is held at 1, so the session left
every register behind a clock gate untimed. The sign-off times them, and its
worst shift hold at the slow corner was such a path::

    Startpoint: u_descrambler.g_lane[0].tone_3[24]$_DFF_P_
    Endpoint: u_descrambler.g_lane[0].tone_3[5]$_DFF_P_
      ...  u_descrambler.u_lane_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
      ...  u_descrambler.g_lane[0].tone_3[5]$_DFF_P_/SI (SDFHx3_ASAP7_75t_SL)

The session's worst hold (33.3 ps, at an ungated register) lay 3.5 ps above
the sign-off's 29.8 ps, 0.5 ps beyond the check's allowance. Release 1.0.1
had the same blind spot, but its worst shift hold was at an ungated
register. Commit b366b18 moves the case value of ``scan_en`` in the session
from the port to the scan flip-flops' scan enables and leaves the gates'
test enables free. On closing-6's own layouts the check then reads 30.1 ps
at the sign-off's endpoint and passes all 44 items.

The release runs that were to follow in this clone were stopped after the
first had begun; ``closing-7`` repeats the closing run from the fixed
commit.
