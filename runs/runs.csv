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
