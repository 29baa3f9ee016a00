run,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2,record
001_floorplan_bringup,detailed placement of a bring-up netlist,n/a,n/a,n/a,n/a,n/a,n/a,001_floorplan_bringup.rst
002_first_synthesis,synthesis,n/a,n/a,n/a,n/a,n/a,10399.4,002_first_synthesis.rst
003_first_placement,detailed placement,+46.8,0,-13.7,0,n/a,11270.3,003_first_placement.rst
004_checks_seen_failing,checks on bad inputs,n/a,n/a,n/a,n/a,n/a,n/a,004_checks_seen_failing.rst
005_clean_clone_ci,detailed placement,-4.0,-4.0,-9.9,n/a,n/a,11255.7,003_first_placement.rst
