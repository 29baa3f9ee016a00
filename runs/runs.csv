run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,record
001_floorplan_bringup,detailed placement of a bring-up netlist,n/a,n/a,n/a,n/a,n/a,n/a,001_floorplan_bringup.rst
002_first_synthesis,synthesis,n/a,n/a,n/a,n/a,n/a,10399.4,002_first_synthesis.rst
003_first_placement,detailed placement,+46.8,0,-13.7,0,n/a,11270.3,003_first_placement.rst
004_checks_seen_failing,checks on bad inputs,n/a,n/a,n/a,n/a,n/a,n/a,004_checks_seen_failing.rst
005_clean_clone_ci,detailed placement,-4.0,-4.0,-9.9,n/a,n/a,11255.7,003_first_placement.rst
006_first_route,detailed route (706 violations; 0 after the pin and macro fix),+43.3,0,+4.3,2,706,n/a,006_first_route.rst
007_signoff_round1,sign-off,+50.4,0,+11.2,2,1781,11692.1,007_signoff_rounds.rst
007_signoff_round2,sign-off,n/a,0,n/a,0,103,n/a,007_signoff_rounds.rst
007_signoff_round3,sign-off,+69.4,0,+10.9,0,110,11699.6,007_signoff_rounds.rst
007_signoff_round4,sign-off,+63.6,0,+8.4,0,0,11629.2,007_signoff_rounds.rst
007_signoff_round5,sign-off from a clean build,+37.3,0,+8.3,0,0,11627.4,007_signoff_rounds.rst
007_signoff_round6,sign-off from a clean build,+55.6,0,+9.0,1,0,11743.9,007_signoff_rounds.rst
007_signoff_round7,sign-off from a clean build (SIGNOFF PASS),+56.7,0,+9.1,0,0,11742.2,007_signoff_rounds.rst
element_count,synthesis at 3 multiplier elements,n/a,n/a,n/a,n/a,n/a,n/a,element_count.rst
007_signoff_round8,sign-off from the checkout (SIGNOFF PASS),+56.7,0,+9.1,0,0,11742.2,007_signoff_rounds.rst
008_closure1,sign-off slack and electrical (285 slew misses on the scan enable),+47.0,0,+8.9,n/a,n/a,12297.2,008_closure_constraints.rst
008_closure2,sign-off slack and electrical (multiplier stage spread 155.4 ps),+64.0,0,+8.7,n/a,n/a,12305.1,008_closure_constraints.rst
008_closure3,sign-off slack electrical and DRC (all pass),+59.4,0,+8.2,0,0,12376.9,008_closure_constraints.rst
009_closing_signoff,whole sign-off from a clean clone (SIGNOFF PASS),+44.4,0,+8.5,0,0,12375.7,009_closing_signoff.rst
010_release,release 1.0 from a clean clone (SIGNOFF PASS with --release),+44.4,0,+8.5,0,0,12375.7,010_release.rst
011_clock_slew_signoff_parasitics,release 1.0's layout: sign-off slack clocks and electrical and the clock-slew check on sign-off's parasitics,+44.4,0,+8.5,n/a,n/a,n/a,011_clock_slew_signoff_parasitics.rst
012_erasure_eco,ECO on release 1.0's routed layout; make signoff of both configurations from a clean clone (SIGNOFF PASS both),+18.4,0,+8.5,0,0,12468.8,012_erasure_eco.rst
013_release_1_1,release 1.1 from a clean clone (SIGNOFF PASS both; --release on the ECO),+18.4,0,+8.5,0,0,12468.8,013_release_1_1.rst
014_spare_cells,release 2.0 layout with the spare cells; sign-off equiv rtl structure crossings gatesim placement routing slack electrical clocks faults,+66.5,0,+8.5,0,0,12569,014_spare_cells.rst
015_scan_by_clock_leaf,release 2.0 layout with the chains stitched by clock leaf; sign-off slack and layout checks (goals not judged without the bench),+66.0,0,+8.8,0,0,n/a,015_scan_by_clock_leaf.rst
016_release_2_0,release 2.0 from a clean clone (make signoff with --record and make release: SIGNOFF PASS with --release),+43.5,0,+11.6,0,0,12387.6,016_release_2_0.rst
017_release_2_1,release 2.1 metal change on release 2.0 from a clean clone (make signoff with --record; release 2.1's sign-off again after dcd2eb1; make release: SIGNOFF PASS with --release),+34.8,0,+11.6,0,0,12387.6,017_release_2_1.rst
018_head_old_flow,release 2.0's flow on release 2.1's RTL to the final DEF; sign-off power alone (31.44 mW),+62.2,0,+12.3,n/a,n/a,7845.2,018_area_power_account.rst
018_trial_e1,clock gates chosen by synthesis (789 gates); final DEF,+46.7,0,+12.3,n/a,n/a,7889.1,018_area_power_account.rst
018_trial_e2,placer keeps no repair cells; final DEF,+36.6,0,+12.2,n/a,n/a,7770.8,018_area_power_account.rst
018_trial_e3,e2 with clock gates of 8 to 64 bits on every unit; final DEF,+31.6,0,+12.3,n/a,n/a,7283.6,018_area_power_account.rst
018_trial_e4,e3 with delay cells for hold; final DEF; sign-off power alone (25.15 mW),+32.4,0,+12.3,n/a,n/a,7196.5,018_area_power_account.rst
018_trial_e5,e4 with 40 ps of setup in hand; sign-off slack electrical clocks (+66.5 ps; +11.6 ps) and power (25.15 mW); starting utilization 51.6%,+50.3,0,+11.8,n/a,n/a,7197.5,018_area_power_account.rst
018_trial_e6,clock gates on the assembler alone; sign-off slack electrical clocks (+86.4 ps; +11.7 ps) and power (29.73 mW),+73.9,0,+12.4,n/a,n/a,7633.6,018_area_power_account.rst
018_trial_e7,e6 with the mailbox gated too; final DEF,+87.1,0,+8.6,n/a,n/a,n/a,018_area_power_account.rst
019_release_3_0,release 3.0 from a clean clone of 56f575e (make signoff with --record: SIGNOFF PASS and 13 of 13 own steps; make release: SIGNOFF PASS with --release),+86.4,0,+11.7,0,0,7633.6,019_release_3_0.rst
020_release_3_0_at_833,release 3.0's final layout (56f575e) under the head's 833 ps SDC; sign-off's slack check alone (854 failing endpoints),-80.6,-22005,+11.7,n/a,n/a,7633.6,020_release_4_0_paths.rst
020_synthesis_at_833,synthesis of 7d6b0bd at 833 ps; ideal clocks and no wires (72 failing endpoints; all port inputs),-77.0,-737,n/a,n/a,n/a,10498.3,020_release_4_0_paths.rst
021_trial_s1,release 3.0's flow with the SDC at 833 ps; final DEF,-6.5,-59.9,+12.2,n/a,n/a,8095.4,021_release_4_0.rst
021_trial_s2,s1 with the multiplier's stage uncertainty at 180 ps; final DEF,+8.5,0,+12.3,n/a,n/a,7968.5,021_release_4_0.rst
021_trial_e1,s2 with the transcript store's registers gated; final DEF,-2.3,-5.2,+8.3,n/a,n/a,7764.0,021_release_4_0.rst
021_trial_e4,e1 with hold repair keeping 15 ps of setup; final DEF,-1.0,-1.9,+12.3,n/a,n/a,7767.8,021_release_4_0.rst
021_trial_e6,e1 with SLVT cells in the ECO's setup repair; final DEF,+23.6,0,+8.4,n/a,n/a,7763.3,021_release_4_0.rst
021_trial_e8,e1 with e4's and e6's changes; final DEF,+23.1,0,+12.3,n/a,n/a,7767.2,021_release_4_0.rst
021_trial_g2,e8 with the M6 straps in the gaps of the mesh pairs; final DEF,+13.8,0,+12.2,n/a,0,7790.5,021_release_4_0.rst
021_trial_e2,e1 with SLVT cells in every setup repair and the tree at 40 ps; final DEF (not kept),+4.8,0,+12.0,n/a,n/a,7920.5,021_release_4_0.rst
021_trial_e5,e1 with the tree built to 40 ps; final DEF (not kept),+5.7,0,+11.8,n/a,n/a,7800.4,021_release_4_0.rst
021_trial_e9,e8 with a setup margin of 25 ps; final DEF (not kept),+7.5,0,+11.9,n/a,n/a,7831.5,021_release_4_0.rst
021_trial_g1,e8 with the M6 pairs under the VSS mesh straps; stopped at the grid stage (VSS cut off),n/a,n/a,n/a,n/a,n/a,n/a,021_release_4_0.rst
021_release_4_0,release 4.0 from a clean clone of 3a075ea (make signoff with --record: SIGNOFF PASS),+19.8,0,+11.8,0,0,7790.5,021_release_4_0.rst
022_trial_t1,"release 4.1's list t1: an AND2 at each fm_wdata D pin, spares beside the flops; stopped in the finish stage (7 slew violations, 105.7 ps)",n/a,n/a,n/a,n/a,n/a,n/a,022_release_4_1.rst
022_trial_t2,"t1 with each AND2 beside its D cell, farthest first; final DEF (not kept)",-32.8,-157.6,n/a,n/a,n/a,7790.5,022_release_4_1.rst
022_trial_t3,"fm_wdata's enable tree forced on four spares, the reset from its synchronizer; stopped in the finish stage (112.7 ps of slew)",n/a,n/a,n/a,n/a,n/a,n/a,022_release_4_1.rst
022_release_4_1,"release 4.1 from a clean clone of a4c5203 (make signoff with --record: SIGNOFF PASS of both configurations)",+19.8,0,+11.8,0,0,7790.5,022_release_4_1.rst
023_layout_l1,"release 4.2's RTL (b544b68) through the whole flow, final DEF daa9cd35... (kept; trial sign-off: SIGNOFF PASS)",+5.6,0,+11.5,0,0,7836.2,023_release_4_2.rst
023_trial_l2,"l1 with the digest's enable written with the port's valid in its last gate; final DEF (not kept: 53,919 placed cells); flow timing",+20.8,0,+12.2,n/a,n/a,7806.3,023_release_4_2.rst
023_release_4_2,"release 4.2 from a clean clone: make signoff with --record at 066d89d (SIGNOFF FAIL on two fault time-outs and one fault line; formal timed out), make release at c86f151 (--release: SIGNOFF PASS)",+5.6,0,+11.5,0,0,7836.2,023_release_4_2.rst
024_layout_start_rule,"release 4.2's RTL with the bench's store_start in part 1 of resets: make signoff with --record in a clean clone of 981ac27 (SIGNOFF PASS, faults 9 of 9, final DEF daa9cd35... as released)",+5.6,0,+11.5,0,0,7836.2,024_layout_start_rule.rst
