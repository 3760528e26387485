Sizing of LANES
===============

``LANES`` sets the descrambler lanes and the sine table copies. It was set
after the first synthesis of the whole block to the value whose cell count
comes nearest 50,000 among the values that meet the group period of 2,700
cycles.

Synthesis at the slow corner with LVT, RVT and SLVT cells (``make synth
LANES=n``, the run ``synth-lanes`` in the run table, on the RTL just before
its first commit):

===== ================ =========== ============ ======= =====================
LANES Standard cells   Flip-flops  Clock gates  Macros  Group period (cycles)
===== ================ =========== ============ ======= =====================
1     46,050           11,866      103          23      about 2,400 (1,045
                                                        descramble + 1,356
                                                        transform)
2     50,954           12,627      111          24      1,892 (bench)
3     56,698           13,451      119          25      about 1,720 (363 +
                                                        1,356)
===== ================ =========== ============ ======= =====================

The group periods for 1 and 3 lanes are the descrambler's measured cycles
for a 1,024-tone group in its unit test added to the transform's, since the
two run one after the other; at the time only ``LANES = 2`` was measured on
the whole block. Since then ``make lanes-test`` runs the testbench with three
lanes at 813.8 ps: in run ``lanes-1`` its workload run measured a group period
of 1,885 cycles, against 1,892 at two lanes and above the estimate of
about 1,720 in the table; what sets the period at three lanes was not
analysed (verification, Runs at LANES = 3). Every value meets 2,700
cycles, and 2 lanes come nearest 50,000 cells, so ``LANES`` stays 2 and
the floorplan keeps its 24 macros. Three lanes would also need a third sine macro, which does not fit the 84 um stack
of the south row.
