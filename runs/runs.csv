run,commit,stage reached,WNS,TNS,hold WNS,overflow,DRC count,core area,cells
taps2,3b8fbbc,synthesis,,,,,,,222943
base (TAPS 3),3b8fbbc,synthesis,,,,,,,284072
taps4,3b8fbbc,synthesis,,,,,,,351049
stock3 (TAPS 3 stock synthesis),af8b51c,synthesis,,,,,,,104828
base (TAPS 3),af8b51c,placement (3_place.odb),-2.44,-115.67,0.36,,,9325174,296416
ci clone (TAPS 3),11094aa,placement (3_place.odb),-0.035,-0.03,0.31,,,9115802,275630
base (TAPS 3) clock tree,af8b51c,clock tree (repair stopped),-1.450,,,,,9325174,296416
stock_t2b (TAPS 2 ABC with adder map),957122e,placement (3_place.odb),-10.03,-7484.56,0.42,,,,75375
stock_t2n (TAPS 2 ABC without adder map),957122e,placement (3_place.odb),-3.79,-1426.71,0.39,,,,119938
stock_t2w (TAPS 2 wrapped operators),957122e,global placement (crashed),,,,,,,124087
stock_t3 (TAPS 3 ABC with adder map),957122e,synthesis,,,,,,,96747
stock_t4 (TAPS 4 ABC with adder map),957122e,synthesis,,,,,,,118009
base (TAPS 2),d7f9ae1,synthesis,,,,,,,212256
base (TAPS 2),3f99cec,placement (3_place.odb),-0.57,-3.61,0.43,,,8422758,212256
base (TAPS 2) clock tree,7aee29c,clock tree and shift hold repair (4_cts.odb),-13.87,-27.32,0.03,,,8422758,212256
base (TAPS 2) global route,7aee29c,global route with antenna repair (5_1_grt.odb),-4.92,-10.68,-7.28,0,,8422758,212256
base (TAPS 2) detailed route,7aee29c,detailed route stopped in iteration 2 (no database),,,,,55397,8422758,212256
bn (-noabc -booth),aafba42,placement (3_place.odb),-0.88,-3.70,0.42,,,8126813,173960
ba (-booth),aafba42,placement (3_place.odb),-1.02,-33.41,0.42,,,7757115,130816
bt (-booth -arith_tree),aafba42,placement (3_place.odb),-1.07,-29.93,0.45,,,7757115,130498
ctstest (ba placement) clock tree,aafba42,clock tree with leaf balancing (4_1_cts.odb),-0.08,-0.14,0.05,,,7757115,
base (TAPS 2 Booth),aafba42,placement (3_place.odb),-1.02,-33.41,0.42,,,7757115,130816
base (TAPS 2 Booth) clock tree,aafba42,clock tree and shift hold repair (4_cts.odb),-0.08,-0.14,0.05,,,7757115,
base (TAPS 2 Booth) global route,aafba42,global route with antenna repair (5_1_grt.odb),-0.379,-44.3,0.05,0,,7757115,
bs (-booth ABC speed script),aafba42,placement (3_place.odb),-3.63,-889.13,,,,7958558,117464
grid1 (TAPS 2 Booth) detailed route,aafba42,detailed route and antenna repair (5_route.odb); SRAM VDD pins off the grid,,,,0,0,7757115,
grid1 (TAPS 2 Booth) sign-off,e4c8882,whole sign-off on 6_final.gds (SIGNOFF FAIL),-0.622,-3.07,0.049,0,0,7757115,130816
base static IR drop (met5 straps end at the core edge),e4c8882,IR drop on 6_final.odb fed at the 324 strap ends: VDD 0.385% VSS 0.383%,,,,,,7757115,
h4ext static IR drop (base with the grid of 57e9de2 rebuilt),57e9de2,IR drop on 6_final.odb fed at the 324 strap ends on the die edges: VDD 0.391% VSS 0.389%,,,,,,7757115,
fence1 (regions in the floorplan),953f6cd,global placement failed (GPL-0304),,,,,,7757115,
fence2 (regions after global placement),953f6cd,detailed placement failed (DPL-0033; repair 2132 s),,,,,,7757115,
m1 (repair margins 40/25),06b1736,placement,-1.918,-37.03,,,,7757115,
cts2 (clock trunk) clock tree stage,373414d,clock tree and shift-mode hold repair (4_cts.odb); placed ss clk_core mean 3.63 ns skew 0.41 ns; clock-pin slew 84 ps tt,-0.08,-0.21,0.05,,,7757115,
r1 (closure fixes) sign-off,90b77b8 (flow of e3e3afa to 9cd413c; RTL 3e3e77a),whole sign-off on 6_final.gds (SIGNOFF FAIL: electrical open; rtl rerun),0.085,0,0.006,0,0,7757115,132195
r1e (ECO on a copy of r1) sign-off timing group,8d5dffa,ECO routed after one DRT-1231 restart; sign-off timing group: slack and electrical items pass (0 slew misses),0.088,0,0.0055,,0,7757115,
ctst (gate copies on r1's placement),78a2f1a,clock tree stage trial; placed ss clk_core mean 3.714 ns after balancing,,,,,,7757115,
ctst3 (gate copies and three roots on r1's placement),78a2f1a,clock tree stage trial; placed ss clk_core mean 3.685 ns after balancing; setup -0.01 ns after repair,-0.01,-0.04,0.05,,,7757115,
r2 clock tree,78a2f1a,clock tree and shift hold (4_cts.odb); placed ss clk_core mean 3.689 ns; rtl check passes on this database,-0.02,-0.02,0.04,,,7757115,
r2 global route,78a2f1a,global route with repair (5_1_grt.odb); setup -2.045 ns before the timing repair,-0.208,-11.9,0.05,0,,7757115,
r2 detailed route,78a2f1a,detailed route and three antenna rounds (5_route.odb) at 12 threads,,,,0,0,7757115,
r2 sign-off before the ECO,d28e6a4 (flow of 78a2f1a),whole sign-off on 6_final.gds without the ECO stage (SIGNOFF OPEN: electrical; 53 slew pins),0.305,0,0.013,0,0,7757115,132185
r2 after the ECO (release 1.0),7575eaf (ECO; flow of 78a2f1a),post-route ECO and finish (6_final.gds); whole sign-off SIGNOFF PASS on the files of 3252651,0.302,0,0.0098,0,0,7757115,132185
rebuild of r2 clock tree,3252651 (clean clone),clock tree and shift hold (4_cts.odb); placed ss clk_core mean 3.589 ns,-0.09,-0.44,0.05,,,7757115,
rebuild of r2 global route,3252651 (clean clone),global route with repair at slew margin 50 (5_1_grt.odb); 39 min,-0.293,-21.7,0.052,0,,7757115,
g20 global route,3252651 (slew margin 20 on the command line),global route with repair at slew margin 20 on the rebuild's 4_cts.odb; 28 min,-0.278,-16.8,0.052,,,7757115,
rebuild of r2 after the ECO,3252651 (clean clone),post-route ECO on the rebuild's routed database; ECO after-report (not sign-off); 31 slew pins on clock nets,-0.182,,0.005,,,7757115,
rebuild of r2 ECO round 1 (fixed ECO),6dcd3c9 (clean clone of 3252651 through routing),post-route ECO round 1 on the rebuild's routed database; ECO after-report; 3 shift hold misses,0.014,,-0.129,,,7757115,
rebuild A after the ECO,208d746 (clean clone of 3252651 through routing),ECO round 2 and finish (6_final.gds); whole sign-off with --record SIGNOFF PASS,0.010004,0,0.024896,0,0,7757115,132185
rebuild B (make signoff),976e992 fast-forwarded to e6676ed (fresh clone),make signoff: PASS in 6 h 8 min; SIGNOFF PASS with record; own checks and handoff PASS,0.010004,0,0.024896,0,0,7757115,132185
s1 (changes of this work on the rebuild's floorplan),f852ee5 (spares of f852ee5),post-route ECO and finish; sign-off SIGNOFF FAIL on record only (excepted endpoints); clock-report PASS (skew 0.526 ns),0.22576,0,0.023658,0,0,7757115,132185
r11 (make signoff in a clean clone),80ebcf3 (fresh clone),make signoff: FAIL (record on old figures; clock-report skew 0.621 ns); signoff --record SIGNOFF PASS; handoff PASS; 3 h 25 min,0.312559,0,0.021176,0,0,7757115,132185
d1 (clock tree trial on r11's placement),80ebcf3 placement; tree of c9407d5 with the balancing goal in the upper third,detailed routing; clock report before the ECO mean 3.453 ns skew 0.612 ns (maximum RC),,,,,,7757115,132185
d3 (clock tree trial on r11's placement),80ebcf3 placement; tree of c9407d5 with clock wires estimated at 0.267 ohm and 0.179 fF per um,detailed routing; clock report before the ECO mean 3.539 ns skew 0.669 ns (maximum RC),,,,,,7757115,132185
r12 (make signoff in a clean clone),c9407d5 (fresh clone),make signoff: FAIL (own clock-report skew 0.636 ns); SIGNOFF PASS with record; handoff PASS; 3 h 56 min,0.123972,0,0.014177,0,0,7757115,132185
r13 (make signoff in a clean clone),08ba44e (fresh clone),SIGNOFF FAIL (rtl 1559 of 8236 registers without a proved match; record against r11 figures); own checks not finished in this record,0.26412,0,0.017495,0,0,,
r14 (make flow and signoff --record in a clean clone),e340a6e (fresh clone),SIGNOFF PASS (29 passed; record written); own clock-report skew 0.652 ns; handoff PASS; 5 h 1 min,0.127866,0,0.008411,0,0,7757115,131890
r15 (ECO and finish of c9806d9 on r14's routed database; signoff --record),c9806d9 (r14 clone checked out),SIGNOFF PASS (29 passed; record written); own checks all PASS (clk_core skew 0.505 ns); handoff PASS; ECO 51 min + finish 6 min + sign-off 53 min,0.12831,0,0.008411,0,0,7757115,131890
