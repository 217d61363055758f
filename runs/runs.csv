run,stage,branches,wns_smp_ps,tns_smp_ps,hold_ps,overflow,drc,cells,utilization_pct,note
r01,synthesis,1,,,,,,64694,,trial counts; 2 gives 117497 and 3 gives 171631
r02a,placement,1,-37.3,-87.0,,,,69372,64.67,behavioural fab clock select
r02b,placement,1,-28.9,-241.7,,,,69353,64.74,fab clock select from kit cells
r03,route,1,22.4,0,8.2,0,0,74386,66.67,first routed layout; sign-off logic timing layout decks; crossings and port buffers failed
r03u,route,1,18.3,0,9.1,0,0,,62.82,outline drawn for the measured layout growth
r04a,route,1,,,,0,0,,63.17,second layout; full sign-off stopped at 33 min; 5 pins over the slew limit on the test_mode tree
r04b,eco,1,18.1,0,12.5,0,0,75013,63.31,ECO with test_mode case lifted for limit repair; sign-off logic timing layout decks all pass
r05,signoff,1,18.1,0,12.5,0,0,75013,63.31,full sign-off with the complete bench; 27 checks pass; gatesim fails only the occ run on the scanned layout netlist (tool row)
r06,bench,1,,,,,,,,occ run judges only what the scanned design defines; gatesim 22 of 22 on both netlists from all four starts
r07,views,1,,,,,,,,hand-off views of the run 05 layout; LEF netlist SPEF SDC and timing model checks pass; each fails its planted fault
r08,bench,2,,,,,,116391,,bench at BRANCHES 2 and 3 through a sign-off variant; design and bench pass at both; 3 gives 172695 cells
r09,constraints,1,,,,,,,,four exceptions narrowed to the pins their reasons name; excepted endpoints 70280 to 48700
r10,signoff,1,19.7,0,12.6,0,0,73294,63.15,make signoff on a clean checkout; SIGNOFF PASS 28 checks; own checks equivalence views and BRANCHES bench pass
r11a,signoff power ir,1,,,,,,,,release 1.0 layout at SS under the new lock; 203.05 mW; VDD 19.35 mV 3.07 % fails; VSS 17.15 mV
r11b,eco,1,18.8,0,12.5,0,0,,,SRAM clock gates alone at NUM=6; 102.4 mW; VDD 10.29 mV 1.63 %; VSS 9.78 mV
r11c,eco,1,11.5,0,14.0,0,0,,,gates with ICGx2 and the 10.8 um M8 M9 mesh; macro clocks 50 ps after their registers; sign-off slack 54 of 54
r11d,eco,1,16.2,0,13.4,0,0,,63,gates sized to ICGx8DC and the mesh; 104.0 mW; VDD 8.92 mV 1.42 %; VSS 7.88 mV; adapt run 106.6 mW VDD 9.00 mV
r12,signoff,1,26.6,0,12.3,0,0,,63.62,make signoff on a clean checkout of 9155ce5; SIGNOFF PASS 28 checks; power 104.0 mW and drop 1.42 % VDD at SS; views check fails func_SS AHB hold by 1.07 ps (listed miss)
r13a,signoff equiv,1,,,,,,64980,,ECO 1 layout against the full resynthesis of the patched RTL as files.synth; 114 registers of the segment evaluator's lane 1 undecided; rtl check passed
r13,signoff,1,26.6,0,7.1,0,0,62970,63.62,make signoff on a clean checkout of 76575ed with --record; SIGNOFF PASS 29 checks for nlc_eco1; 6 cells added 12 nets rerouted; views step failed on a side-by-side race in make (fixed in 5de4579)
r13b,signoff,1,26.6,0,7.1,0,0,62970,63.62,make signoff with --release on a clean checkout of 5de4579; the same layouts; SIGNOFF PASS 30 checks with the record
r14a,cts,1,-71.3,-2765.2,30.0,,,64980,,revision B; narrow setup repair after the tree changed 2 cells and left 222 ends failing
r14b,eco,1,16.0,0,12.3,0,0,64980,64.22,revision B with spares; full repair after the tree; narrow route-stage repair changed 37 cells; SRAM gate branch after the tree; routed clk_smp skew 39.2 ps; SLVT 16.25 %
r14c,route,1,12.9,0,10.0,0,0,64980,,SRAM gates placed before the tree; builder skew aim 25 ps; routed clk_smp skew 11.5 ps; acq insertion in shift 349.0 ps
r14d,route,1,15.3,0,9.3,0,0,64980,,as r14c with a skew aim of 40 ps; skew 14.9 ps; worst insertion 327.4 ps (acq shift); route stage needed no setup repair
r15,signoff,1,21.4,0,12.9,0,0,64955,64.22,make signoff on a clean checkout of 0d55037 with --record; SIGNOFF PASS 27 checks; exit 0 after 5028 s; the arm register of the calibration store was on chain 15 (fixed in ec82f8e)
r15b,signoff,1,21.4,0,12.9,0,0,64955,64.22,make signoff with --release on run 15's build at 2a38325; SIGNOFF PASS 28 checks with the record; steps after the command stopped for run 16
r16,signoff,1,23.6,0,12.7,0,0,64955,64.25,make signoff on a clean checkout of ec82f8e with --record; SIGNOFF PASS 27 checks; every step after it passed; exit 0 after 4134 s; release 2.0
r16b,signoff,1,23.6,0,12.7,0,0,64955,64.25,signoff run --release on run 16's build at 6d30772; SIGNOFF PASS 28 checks with the record (22 of 22 figures); exit 0 after 2630 s
r17,signoff,1,23.6,0,12.7,0,0,64991,64.25,make signoff on a clean checkout of 3e338e4 with --record; ECO 2 on revision B rebuilt equal to run 16; SIGNOFF PASS 28 checks for nlc_eco2.toml; exit 0 after 3753 s; clock tree check on estimated wires (fixed in ed9724c)
r17b,signoff,1,23.6,0,12.7,0,0,64991,64.25,signoff run --release on run 17's build at 382c173; SIGNOFF PASS 29 checks with the record (22 of 22 figures); exit 0 after 2161 s
r18,signoff,1,23.6,0,12.7,0,0,64991,64.25,make signoff on a clean checkout of ed9724c with --record; same ECO layout as run 17; SIGNOFF PASS 28 checks; every step after it passed; exit 0 after 3981 s; release 2.1
r18b,signoff,1,23.6,0,12.7,0,0,64991,64.25,signoff run --release on run 18's build at ed9724c; SIGNOFF PASS 29 checks with the record (22 of 22 figures); exit 0 after 2107 s
r19a,synthesis,2,,,,,,118691,,nlc_branch 53064 cells and nlc_b2 12563 without the copies; over the 110000 that one level fits
r19b,route,2,16.3,0,11.3,0,0,58828,68.05,nlc_branch routed at the first attempt; 178.794 x 73.980 um; no M7 signal wire
r19c,route,2,19.9,0,10.7,0,0,,48.2,nlc_b2 with capture rows; die 332.208 x 207.630 um; 48.2 % over both levels against 63 %
r19d,route,2,-46.1,-972.1,,0,,,60.5,nlc_b2 columns attempt 2 at 294.624 x 184.140 um; detailed routing held 35 to 85 violations and was stopped; attempt 1 at the rule's 288.576 x 180.360 um overflowed 3437 edges
r20a,route,2,24.6,0,7.3,0,0,,60.7,nlc_b2 columns routed after the channel mouth was cleared; insertion 315.8 ps; skew 31.7 ps late 60.5 ps widest
r20b,signoff,2,20.7,0,10.7,0,0,53064,68.05,nlc_branch signoff run with --record in the working checkout; SIGNOFF PASS 26 checks; drop 0.64 %; mutants 26 of 30 and 18 of 20
r21a,route,2,48.4,0,11.3,0,0,34983,60.92,nlc_b2 rebuilt with the reset select as kit cells; same netlist and DEF twice at 8 threads; flow figures
r21b,signoff,2,-275.0,-32580,10.1,0,0,12451,60.92,nlc_b2 signoff run with --record in the working checkout; 26 passed; slack (capture scan_en chain) gatesim (assertions before reset) and levels failed; drop 1.08 %; power 138.5 mW
r22a,route,2,39.3,0,9.5,0,0,34081,60.87,nlc_b2 with scan enable trees at both levels and the full setup repair after the narrow one; partition at +15.3 ps; flow figures
r22b,signoff,2,21.0,0,12.1,0,0,52575,68.19,nlc_branch make signoff --record on a clean clone of e8f7ab5; SIGNOFF PASS 25 checks; drop 0.58 %; mutants 26 of 30 and 17 of 20
r22c,signoff,2,42.8,0,9.2,0,0,12419,60.87,nlc_b2 in the same run; 27 passed and levels failed on a stale pending row; drop 0.98 %; power 136.6 mW; own checks passed on these layouts after the clock tree check's fix
r22d,signoff,2,21.0,0,12.1,0,0,52575,68.19,nlc_branch make signoff --record on a clean clone of 79b7a37 (same layouts as r22b); SIGNOFF PASS 25 checks; mutants 26 of 30 and 18 of 20; --release SIGNOFF PASS 26 checks
r22d,signoff,2,42.8,0,9.2,0,0,12419,60.87,nlc_b2 in the same run; SIGNOFF PASS 28 checks; drop 0.98 %; power 136.6 mW; --release SIGNOFF PASS 29 checks
r23a,route,2,6.8,0,11.3,0,0,36146,78.46,nlc_b2 with the handshake mend in the working checkout; flow figures; partition as run 22
r23a,signoff,2,12.2,0,11.9,0,0,12399,61.27,nlc_b2 signoff run in the working checkout; 28 passed; levels (old partition report) and record (run 22 figures) failed; own spare check failed at 31.52 um
r23b,route,2,27.8,0,13.0,0,0,34962,78.21,nlc_b2 with the spare reach after legalization (41 groups); flow figures; same DEF as r23c
r23c,signoff,2,21.0,0,12.1,0,0,52575,68.19,nlc_branch make signoff --record on a clean clone of df92602 (same layout as run 22); SIGNOFF PASS 25 checks; mutants 26 of 30 and 18 of 20
r23c,signoff,2,32.8,0,11.5,0,0,12399,61.01,nlc_b2 in the same run; SIGNOFF PASS 28 checks; drop 1.03 %; power 137.1 mW; own checks across the levels passed
