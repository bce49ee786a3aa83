run,commit,hazard_entries,stage,instances,std_cell_area_um2,utilization_pct,wns_ss_ps,tns_ss_ps,hold_ff_ps,gpl_overflow_tiles_pct,drc,record
T1,d3bc894,16,place,49821,6832.3,48.50,-34.6,-57.1,-7.4,1.41,not run,t1_t3_trial_placement.rst
T2,67f57ba,12,place,47601,6571.2,48.40,-72.4,-3786.9,-8.4,,not run,t1_t3_trial_placement.rst
T3,a3ff192,12,place,47376,6583.2,48.45,-5.7,-42.8,-8.6,2.19,not run,t1_t3_trial_placement.rst
T4,f31e574,12,global route,57221,,52.0,-46.3,-14926.9,0 violations,0 (GRT),not run,t4_cts_grt.rst
T5,f9a0d3c,12,place,47210,6565.3,48.38,-50.4,-2873.6,-9.6,1.90,not run,t5_place_after_bench_fixes.rst
T6,f9a0d3c,12,detailed route (stopped),,,,-33.1,-7557.1,0 violations,0 (GRT),not reached,t6_route_attempt.rst
T7,2f46b4f (before the table and clock-buffer fixes),12,detailed route (stopped),49764,,48.37,-56.0,-977.1,0 violations,0 (GRT),not reached,t7_pin_channels.rst
T8,19540fc,12,sign-off,49881,7030.7,50.49,-178.5,,3.7 (FF),0 (GRT),9 (V6.M6.EN.1 in 58 of 288 windows),t8_first_signoff.rst
T9,a7811ff,12,sign-off (PASS),50150,7183.5,51.09,12.2,0.0,4.2 (FF),0 (GRT),0 (58 of 288 windows),t9_signoff_pass.rst
T10,7dd4731 (grt hook; first stop at b3bbab0),12,ECO (stopped),51934,,,-20.1,-1123.3,5.1 (FF),0 (GRT),not reached,t10_grt_overflow.rst
T11,6c0bda7,12,sign-off (PASS in a record run; release flags refused),51890,7408.4,51.97,6.4,0.0,5.6 (FF),0 (GRT),0 (58 of 288 windows),t12_release.rst
T12,be5bf06 (release 1.0),12,release sign-off (PASS),51890,7408.4,51.97,6.4,0.0,5.6 (FF),0 (GRT),0 (58 of 288 windows),t12_release.rst
L1,be5bf06,12,global placement only (GPL_TIMING_DRIVEN=0),,,,,,,,not run,l1_link_placement.rst
T13,d9891e3 (eco1 on T12's 1.0 build),12,eco1 sign-off (PASS; --record),52186,7435.1,52.07,20.2,0.0,5.7 (FF),0 (GRT of 1.0; ECO routed incrementally),0 (58 of 288 windows),t13_eco1.rst
T14,3e6dd91 (release 1.1),12,release 1.1 sign-off (PASS both; --release; build lost with machine),52186,7435.1,52.07,20.2,0.0,5.7 (FF),0 (GRT of 1.0; ECO routed incrementally),0 (58 of 288 windows),t14_release11.rst
T15,3e6dd91 (release 1.1; repeat of T14),12,release 1.1 sign-off (PASS both; --release),52186,7435.1,52.07,20.2,0.0,5.7 (FF),0 (GRT of 1.0; ECO routed incrementally),0 (58 of 288 windows),t14_release11.rst
T16,dccf72c (release 1.1 commit 3e6dd91 plus README/run records and the CI pytest install),12,release 1.1 sign-off repeated on the current machine (PASS both; --release),52186,7435.1,52.07,20.2,0.0,5.7 (FF),0 (GRT of 1.0; ECO routed incrementally),0 (58 of 288 windows),t16_release11_repeat.rst
C1,78e882f (compact scripts before it),12,compact floorplan and place (link fence only; detailed placement first stopped in check_placement),49207,6847.4,59.26,-1.5,-1.9,-15.0,,not run,c1_c3_compact.rst
C2,78e882f (compact scripts before it),12,compact place to global route (scan_en into rclk -52 ps after the tree),49565,6867.4,59.35,-24.3,-1815.6,-14.7,0 (GRT),not run,c1_c3_compact.rst
C3,78e882f (compact derivative; stages rerun by hand),12,compact sign-off with --record (PASS; 29 passed),54670,7633.9,63.20,12.9,0.0,5.5 (FF),0 (GRT),0 (49 of 242 windows),c1_c3_compact.rst
T17,419f19b (release 2.0),12,release 2.0 run: compact then 1.0 and eco1 (PASS all three; --release; record 33/33 each),54670,7633.9,63.20,12.9,0.0,5.5 (FF),0 (GRT),0 (49 of 242 windows),t17_release20.rst
E1,c0b9659,12,release 2.1 ECO: RTL fix and bench pass; mapped netlist equivalent; metal-only route did not converge,,,,,,,,not run,e1_eco2.rst
