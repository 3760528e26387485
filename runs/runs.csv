run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
synth-lanes,greenockite,before f48db55,synthesis,,,,,,,"cells for LANES 1, 2, 3: 46050, 50954, 56698"
place-1,greenockite,before f48db55,detailed placement,-113,,,,,,"synthesis without margin; search span sums and sequencer decode on the worst paths"
place-2,greenockite,before f48db55,detailed placement,22.4,0,,,,8869.7,"synthesis with 10% late derate, setup repair at placement"
place-2,greenockite_b,before f48db55,detailed placement,15.4,0,,,,8869.7,"revision b from revision a's stitched netlist"
signoff-1,greenockite,f48db55..b320c37,sign-off,26.8,0,8.7,0,0,9758.3,"gatesim, structure, crossings, ir and record failed; see signoff-1.rst"
signoff-2,greenockite,77a5668,sign-off,28.6,0,0.7,0,0,9749.1,"ir and record failed"
signoff-2,greenockite_b,77a5668,sign-off,36.6,0,8.0,0,0,9670.7,"frozen, ir and record failed"
signoff-3,greenockite,77a5668,sign-off --record,28.6,0,12.3,0,0,9889.5,"SIGNOFF OPEN: ir open"
signoff-3,greenockite_b,77a5668,sign-off --record,36.5,0,12.0,0,0,9818.4,"SIGNOFF OPEN: frozen and ir open"
route-3,greenockite,77a5668,global route,25.4,0,,1,,,"rows cut in the pin channels, dense grids over the table and sine macros, denser M7 to M9; see route-1.rst"
route-3,greenockite_b,77a5668,global route,23.7,0,,0,,,"as the first revision"
route-11,greenockite,77a5668,global route,20.3,0,,1,,,"the flow as committed in f8d584c: dense grid over the table macro only"
route-11,greenockite_b,77a5668,global route,25.4,0,,0,,,"as the first revision"
closing-1,greenockite,77a5668,make signoff --record,27.1,0,11.5,1,0,10535.0,"commit c5a2d26; SIGNOFF OPEN: power and ir open, stopped by the limits' macro powers of zero"
closing-1,greenockite_b,77a5668,make signoff --record,40.7,0,12.0,0,0,10539.1,"commit c5a2d26; SIGNOFF OPEN: power and ir open, stopped by the limits' macro powers of zero"
release-1,greenockite,77a5668,sign-off --release,27.1,0,11.5,1,0,10535.0,"commit c5a2d26; SIGNOFF FAIL: power and ir, stopped by the limits' macro powers of zero"
release-1,greenockite_b,77a5668,sign-off --release,40.7,0,12.0,0,0,10539.1,"commit c5a2d26; SIGNOFF FAIL: power and ir, stopped by the limits' macro powers of zero"
status-timing,greenockite,77a5668,"sign-off --only bench,coverage,mutants",,,,,,,"testbench of commit 8608e6c; mutants 28 of 30 and 19 of 20"
closing-2,greenockite,77a5668,make signoff --record,27.1,0,11.5,1,0,10535.0,"commit 8608e6c; SIGNOFF OPEN: power and ir open, stopped by the limits' macro powers of zero; mutants 28 of 30, 19 of 20"
closing-2,greenockite_b,77a5668,make signoff --record,40.7,0,12.0,0,0,10539.1,"commit 8608e6c; SIGNOFF OPEN: power and ir open, stopped by the limits' macro powers of zero; mutants 28 of 30, 19 of 20"
route-12,greenockite,77a5668,global route,25.0,0,,1,,,"soft placement blockages over the channel mouths; not kept"
route-12,greenockite_b,77a5668,global route,23.7,0,,2,,,"soft placement blockages over the channel mouths; not kept"
closing-3,greenockite,77a5668,make signoff --record,27.1,0,11.5,1,0,10535.0,"commit bc7fb49; SIGNOFF PASS; power 100.04 mW, drop 1.45% VDD and 1.46% VSS"
closing-3,greenockite_b,77a5668,make signoff --record,40.7,0,12.0,0,0,10539.1,"commit bc7fb49; SIGNOFF PASS; power 100.35 mW, drop 1.45% VDD and 1.42% VSS"
release-2,greenockite,77a5668,sign-off --release,27.1,0,11.5,1,0,10535.0,"commit bc7fb49; SIGNOFF PASS; further DRC draws --seed 2 and 3 clean"
release-2,greenockite_b,77a5668,sign-off --release,40.7,0,12.0,0,0,10539.1,"commit bc7fb49; SIGNOFF PASS; further DRC draws --seed 2 and 3 clean"
eco-a,greenockite_eco,77a5668 + eco/rtl.patch,"ECO, sign-off --only",28.9,0,11.3,,,,"28 cells; equiv, rtl and crossings failed on u_ahb.ahb_hrdata[2] (a gate reused by random patterns)"
eco-a,greenockite_b_eco,77a5668 + eco/rtl.patch,"ECO, sign-off --only",40.2,0,12.0,,,,"as the first revision"
eco-b,greenockite_eco,77a5668 + eco/rtl.patch,"ECO, sign-off --only",30.2,0,11.1,,,,"68 cells, reuse by equal structure; checks run passed; utilization 51.002%"
eco-b,greenockite_b_eco,77a5668 + eco/rtl.patch,"ECO, sign-off --only",40.4,0,12.0,,,,"68 cells; checks run passed; utilization 56.008%"
eco-c,greenockite_eco,77a5668 + eco/rtl.patch,"ECO, sign-off --only",29.0,0,11.4,,,,"43 cells, reuse proved by truth table; checks run passed; utilization 50.999%"
eco-c,greenockite_b_eco,77a5668 + eco/rtl.patch,"ECO, sign-off --only",40.4,0,12.0,,,,"43 cells; checks run passed; utilization 56.004% (target 56%)"
closing-4,greenockite,77a5668,make signoff --record,27.1,0,11.5,1,0,10535.0,"commit b20ff4c; SIGNOFF PASS; layouts equal to closing-3"
closing-4,greenockite_b,77a5668,make signoff --record,40.7,0,12.0,0,0,10539.1,"commit b20ff4c; SIGNOFF PASS; layouts equal to closing-3"
closing-4,greenockite_eco,77a5668 + eco/rtl.patch,make signoff --record,29.0,0,11.4,,0,10540.4,"commit b20ff4c; SIGNOFF PASS; 43 cells added, 117 nets rerouted"
closing-4,greenockite_b_eco,77a5668 + eco/rtl.patch,make signoff --record,40.4,0,12.0,,0,10544.4,"commit b20ff4c; SIGNOFF PASS; 43 cells added, 110 nets rerouted; utilization 56.004% (project check failed)"
release-3,greenockite_eco,77a5668 + eco/rtl.patch,sign-off --release,29.0,0,11.4,,0,10540.4,"commit b20ff4c; SIGNOFF PASS"
release-3,greenockite_b_eco,77a5668 + eco/rtl.patch,sign-off --release,40.4,0,12.0,,0,10544.4,"commit b20ff4c; SIGNOFF PASS"
closing-5,greenockite,77a5668,make signoff --record,27.1,0,11.5,1,0,10535.0,"commit 8975666; SIGNOFF PASS; layouts equal to closing-4"
closing-5,greenockite_b,77a5668,make signoff --record,40.7,0,12.0,0,0,10539.1,"commit 8975666; SIGNOFF PASS; layouts equal to closing-4"
closing-5,greenockite_eco,77a5668 + eco/rtl.patch,make signoff --record,29.0,0,11.4,,0,10540.4,"commit 8975666; SIGNOFF PASS; layouts equal to closing-4"
closing-5,greenockite_b_eco,77a5668 + eco/rtl.patch,make signoff --record,40.4,0,12.0,,0,10544.4,"commit 8975666; SIGNOFF PASS; layouts equal to closing-4; utilization 56.004% open in signoff/pending"
release-4,greenockite_eco,77a5668 + eco/rtl.patch,sign-off --release,29.0,0,11.4,,0,10540.4,"commit 8975666 (closing-5 clone); SIGNOFF PASS"
release-4,greenockite_b_eco,77a5668 + eco/rtl.patch,sign-off --release,40.4,0,12.0,,0,10544.4,"commit 8975666 (closing-5 clone); SIGNOFF PASS"
rtl-2.0,greenockite,42d1b5f,"sign-off --only lock,design,bench and --only coverage,mutants",,,,,,,"release 2.0 RTL; bench 16 of 16 items, bench_group_cycles 1892; coverage 3 of 3; mutants 28 of 30 and 19 of 20"
gates-a,greenockite,42d1b5f,clock tree,8.9,0,10.0,,,,"macro clock gates on the nearest free site, 20 of 24 at the channel's mouth; worst clock slew 182.4 ps at a macro pin, slow corner; not kept"
gates-b,greenockite,42d1b5f,clock tree,11.0,0,10.0,,,,"macro clock gates at their pins, 22 in short rows of their own; worst clock slew 45.9 ps, slow corner"
spares-b,greenockite,42d1b5f,global route,26.0,0,10.2,7,,,"36 spare clusters, none in the sine channel's strip; the edges over the sine macro stay; not kept"
closing-6,greenockite,42d1b5f,make signoff --record,33.3,0,11.4,9,0,9979.5,"commit b7631ae; SIGNOFF OPEN, goals open (die area, listed); project checks FAIL on one constraint read-back item"
closing-6,greenockite_b,42d1b5f,make signoff --record,40.1,0,11.9,0,0,10031.0,"commit b7631ae; SIGNOFF OPEN, goals open (die area, listed)"
closing-7,greenockite,42d1b5f,make signoff --record,33.3,0,11.4,9,0,9979.5,"commit b366b18; SIGNOFF OPEN, goals open (die area, listed); project checks PASS; layouts equal to closing-6; workload power 29.14 mW"
closing-7,greenockite_b,42d1b5f,make signoff --record,40.1,0,11.9,0,0,10030.7,"commit b366b18; SIGNOFF OPEN, goals open (die area, listed); project checks PASS; EQUIVALENT (strict); workload power 29.31 mW"
release-5,greenockite,42d1b5f,sign-off --release,33.3,0,11.4,9,0,9979.5,"commit b366b18 (closing-7 clone); SIGNOFF FAIL on goals alone (die area of release 1.0.1, listed as open); further DRC draws --seed 2 and 3 clean"
release-5,greenockite_b,42d1b5f,sign-off --release,40.1,0,11.9,0,0,10030.7,"commit b366b18 (closing-7 clone); SIGNOFF FAIL on goals alone (die area of release 1.0.1, listed as open); further DRC draws --seed 2 and 3 clean"
closing-8,greenockite,42d1b5f,make signoff --record,33.3,0,11.4,9,0,9979.5,"commit a771786 (limits with release 2.0's outline); SIGNOFF PASS; project checks PASS; make signoff PASS; layouts equal to closing-7"
closing-8,greenockite_b,42d1b5f,make signoff --record,40.1,0,11.9,0,0,10030.7,"commit a771786; SIGNOFF PASS; EQUIVALENT (strict); layouts equal to closing-7"
release-6,greenockite,42d1b5f,sign-off --release,33.3,0,11.4,9,0,9979.5,"commit a771786 (closing-8 clone); SIGNOFF PASS, 29 passed; DRC draws of release-5 stand (same layout)"
release-6,greenockite_b,42d1b5f,sign-off --release,40.1,0,11.9,0,0,10030.7,"commit a771786 (closing-8 clone); SIGNOFF PASS, 30 passed; DRC draws of release-5 stand (same layout)"
closing-9,greenockite,42d1b5f,make signoff --record,33.3,0,11.4,9,0,9979.5,"commit 2baccce; SIGNOFF PASS; layouts equal to closing-8"
closing-9,greenockite_b,42d1b5f,make signoff --record,40.1,0,11.9,0,0,10030.7,"commit 2baccce; SIGNOFF PASS"
closing-9,greenockite_eco,42d1b5f+eco/rtl.patch,make signoff --record,34.0,0,11.4,,0,9979.5,"commit 2baccce; SIGNOFF OPEN on frozen layer/M1 (tool item, listed); 50 spares, 109 nets rerouted, no cell changed; ECO project checks PASS; make signoff OPEN"
closing-9,greenockite_b_eco,42d1b5f+eco/rtl.patch,make signoff --record,40.0,0,11.9,,0,10030.7,"commit 2baccce; SIGNOFF OPEN on frozen layer/M1 (tool item, listed); EQUIVALENT (strict) with greenockite_eco"
release-7,greenockite_eco,42d1b5f+eco/rtl.patch,sign-off --release,34.0,0,11.4,,0,9979.5,"commit 2baccce (closing-9 clone); SIGNOFF FAIL on frozen alone (layer/M1, the listed tool item); record 17/17; DRC draws --seed 2 and 3 PASS"
release-7,greenockite_b_eco,42d1b5f+eco/rtl.patch,sign-off --release,40.0,0,11.9,,0,10030.7,"commit 2baccce (closing-9 clone, run in a later session); SIGNOFF FAIL on frozen alone (layer/M1, the listed tool item); record 17/17; DRC draws --seed 2 and 3 PASS"
closing-10,greenockite,42d1b5f,make signoff --record,33.3,0,11.4,9,0,9979.5,"commit 624f872; SIGNOFF PASS; layouts equal to closing-9"
closing-10,greenockite_b,42d1b5f,make signoff --record,40.1,0,11.9,0,0,10030.7,"commit 624f872; SIGNOFF PASS"
closing-10,greenockite_eco,42d1b5f+eco/rtl.patch,make signoff --record,34.0,0,11.4,,0,9979.5,"commit 624f872; SIGNOFF OPEN on frozen layer/M1 (tool item, listed); planted faults 8 of 8 caught; layouts equal to closing-9; ECO project checks PASS; make signoff OPEN"
closing-10,greenockite_b_eco,42d1b5f+eco/rtl.patch,make signoff --record,40.0,0,11.9,,0,10030.7,"commit 624f872; SIGNOFF OPEN on frozen layer/M1 (tool item, listed); EQUIVALENT (strict) with greenockite_eco"
release-8,greenockite_eco,42d1b5f+eco/rtl.patch,sign-off --release,34.0,0,11.4,,0,9979.5,"commit 624f872 (closing-10 clone); SIGNOFF FAIL on frozen alone (layer/M1, the listed tool item); faults 8/8; record 17/17; DRC draws --seed 2 and 3 PASS"
release-8,greenockite_b_eco,42d1b5f+eco/rtl.patch,sign-off --release,40.0,0,11.9,,0,10030.7,"commit 624f872 (closing-10 clone); SIGNOFF FAIL on frozen alone (layer/M1, the listed tool item); record 17/17; DRC draws --seed 2 and 3 PASS"
trial-3-0,greenockite,42d1b5f+release 2.1 patch,global placement,-40.0,-562.2,,,,9053.4,"clk 813.8 ps; 53057 cells; 25 failing endpoints in 7 families (sequencer ds_first_tone and group_gap, power sum, butterfly, twiddle, descrambler)"
trial-3-0,greenockite,42d1b5f+release 2.1 patch,detailed placement,-151.5,-1684.2,,,,9616.2,"clk 813.8 ps; 24 failing endpoints in 3 families: tone writer address into the tone banks (legalized repair buffers), transform read select"
trial-3-0,greenockite_b,42d1b5f+release 2.1 patch,global placement,-45.5,-327.8,,,,9053.4,"clk 813.8 ps; 20 failing endpoints in 10 families"
trial-3-0,greenockite_b,42d1b5f+release 2.1 patch,detailed placement,-313.9,-3899.5,,,,9634.8,"clk 813.8 ps; 20 failing endpoints, all tone writer wr_half into the tone banks"
lock-2-0,greenockite,42d1b5f,sign-off --only lock,,,,,,,"commit a771786 against release 3.0's lock: FAIL lock, 2 of 2 locked files missing or changed (the limits files)"
lock-2-1,greenockite,42d1b5f+eco/rtl.patch,sign-off --only lock,,,,,,,"commit 624f872 against release 3.0's lock: FAIL lock on the two limits files, greenockite and greenockite_eco"
func-3-0,greenockite,42d1b5f+release 2.1 patch,"sign-off --only lock,design,bench,coverage,mutants,faults",,,,,,,"clk 813.8 ps; bench 16/16, bench_group_cycles 1892, coverage 98.7%/98.0%, mutants 28/30 and 19/20, faults 8/8"
timing-3-0,greenockite,47cab60,global placement,-37.8,,,,,,"clk 813.8 ps; 53589 cells; 44 failing endpoints in 7 families (twiddle into the multipliers, power sum, phase loop); from -40.0 in trial-3-0"
timing-3-0,greenockite,47cab60,detailed placement,30.7,0,,,,,"no failing endpoint; tone-bank address paths gone (trial -151.5)"
timing-3-0,greenockite,47cab60,clock tree,3.4,0,10.0,,,,"flow's figures after the tree's repair; macro clock-gate enables at least +126.1 ps"
timing-3-0,greenockite,47cab60,final,18.5,0,10.7,,0,,"flow's figures after the ECO stage; hold is the fast corner's"
timing-3-0,greenockite_b,47cab60,global placement,-24.9,,,,,,"clk 813.8 ps; 8 failing endpoints in 4 families (power sum, twiddle, descrambler); from -45.5 in trial-3-0"
timing-3-0,greenockite_b,47cab60,detailed placement,23.1,0,,,,,"no failing endpoint; tone-bank address paths gone (trial -313.9)"
timing-3-0,greenockite_b,47cab60,clock tree,15.0,0,9.9,,,,"flow's figures after the tree's repair; macro clock-gate enables at least +95.7 ps"
timing-3-0,greenockite_b,47cab60,final,28.6,0,12.3,,0,,"flow's figures after the ECO stage; hold is the fast corner's"
freeze-3-0,greenockite,47cab60,"sign-off --only lock,design,bench,coverage,mutants,faults",,,,,,,"RTL freeze of release 3.0: bench 16/16, bench_group_cycles 1892, coverage 98.9%/98.1%, mutants 28/30 and 19/20, faults 8/8"
closing-11,greenockite,47cab60,make signoff --record,25.5,0,9.3,0,0,10189.5,"commit e43443d; SIGNOFF OPEN on goals (die_area_um2 78612 against 78216) alone; project checks PASS; make signoff OPEN; layouts equal to timing-3-0"
closing-11,greenockite_b,47cab60,make signoff --record,37.5,0,12.2,0,0,10192.2,"commit e43443d; SIGNOFF OPEN on goals (die_area_um2 71602 against 71209) alone; EQUIVALENT (strict)"
release-9,greenockite,47cab60,sign-off --release,25.5,0,9.3,0,0,10189.5,"commit e43443d (closing-11 clone); SIGNOFF FAIL on goals (die_area_um2) alone, 29 passed, record 17/17; DRC draws --seed 2 and 3 PASS"
release-9,greenockite_b,47cab60,sign-off --release,37.5,0,12.2,0,0,10192.2,"commit e43443d (closing-11 clone); SIGNOFF FAIL on goals (die_area_um2) alone, 29 passed, record 17/17; DRC draws --seed 2 and 3 PASS"
four-state-3-0,greenockite,47cab60,make bench-four-state,,,,,,,"clk 813.8 ps; 6 of 12 runs FAIL: the last word of 8-record reports offered unknown (report_tx select below the vector)"
four-state-3-0,greenockite,01a692a,make bench-four-state,,,,,,,"clk 813.8 ps; 12 of 12 BENCH PASS after the four-bit record index; final netlists of closing-11 (both revisions) EQUIVALENT to this RTL"
frozen-retry-2,greenockite_eco,624f872 (release 2.1),signoff --only frozen,,,,,,,"release 2.1 rebuilt in a fresh clone (make final eco-final); frozen 15 of 16, layer/M1 74 changes (tool item, as closing-9)"
frozen-retry-2,greenockite_b_eco,624f872 (release 2.1),signoff --only frozen,,,,,,,"release 2.1 rebuilt in a fresh clone (make final eco-final); frozen 15 of 16, layer/M1 72 changes (tool item, as closing-9)"
report-test,greenockite,01a692a,"make report-test, make report-test-four-state",,,,,,,"report_tx unit test, 5 report_ready patterns: PASS in two and four states; 10 of 10 mutants killed; report_tx of 47cab60 fails all 5 patterns in four states"
closing-12,greenockite,01a692a,make signoff --record,25.5,0,9.3,0,0,10189.5,commit 6bdfb4a; final DEF equal to closing-11's (231782e2b03f); SIGNOFF OPEN on goals (die_area_um2 78612 against 78216) alone; EQUIVALENT (strict); project checks PASS
closing-12,greenockite_b,01a692a,make signoff --record,37.5,0,12.2,0,0,10192.2,commit 6bdfb4a; final DEF equal to closing-11's (28b96c0a4c05); SIGNOFF OPEN on goals (die_area_um2 71602 against 71209) alone; EQUIVALENT (strict)
release-10,greenockite,01a692a,sign-off --release,25.5,0,9.3,0,0,10189.5,"commit 6bdfb4a (closing-12 clone); SIGNOFF FAIL on goals (die_area_um2) alone, 29 passed, record 17/17; DRC draws --seed 2 and 3 PASS"
release-10,greenockite_b,01a692a,sign-off --release,37.5,0,12.2,0,0,10192.2,"commit 6bdfb4a (closing-12 clone); SIGNOFF FAIL on goals (die_area_um2) alone, 29 passed, record 17/17; DRC draws --seed 2 and 3 PASS"
function-sizes,greenockite,01a692a,"sign-off --only lock,design,bench,coverage,mutants,faults",,,,,,,"files of commit 816e96e (sizes case with its fourth slot); bench 16/16, bench_group_cycles 1892, coverage 98.9%/98.1%, mutants 28/30 and 19/20, faults 8/8"
lanes-1,greenockite,01a692a,make lanes-test,,,,,,,"commit 816e96e; LANES = 3, four states: 11 of 12 runs PASS, ahb a listed miss (2 starts of the copy explain the reads); aimed sweep PASS (copy from clk edge 26 after 53 slots); 10 of 10 mutants killed, the equivalent change passes every run; workload group_cycles 1885"
closing-13,greenockite,01a692a,make signoff --record,25.5,0,9.3,0,0,10189.5,commit 4947ccc (sizes case with its fourth slot); final DEF equal to closing-12's (231782e2b03f); SIGNOFF OPEN on goals (die_area_um2 78612 against 78216) alone; gatesim 24/24; EQUIVALENT (strict); project checks PASS
closing-13,greenockite_b,01a692a,make signoff --record,37.5,0,12.2,0,0,10192.2,commit 4947ccc; final DEF equal to closing-12's (28b96c0a4c05); SIGNOFF OPEN on goals (die_area_um2 71602 against 71209) alone; gatesim 24/24; EQUIVALENT (strict)
