run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
grid_notch_rows,power grid (failed),,,,,,,,grid_notch_rows.rst
equivalence_ladder,equivalence (no verdict),,,,,,,,equivalence_ladder.rst
first_placement,placement,100.7,0.0,-7.0,0.0997,,6279,48525,first_placement.rst
replay_entries_32,placement,71.9,0.0,-7.7,0.0996,,7195,57552,first_placement.rst
cts_leaf_buffers,clock tree,45.0,0.0,10.0,,,7345,59049,clock_tree.rst
cts_delay_cells_free,clock tree,47.1,0.0,10.0,,,7292,58471,clock_tree.rst
cts_hold_first,clock tree,43.3,0.0,10.0,,,7304,58734,clock_tree.rst
cts_macro_buffers,clock tree,52.1,0.0,10.0,,,7302,58740,clock_tree.rst
route_flush_macros,detailed route (13 violations),,,,225,13,7422,59504,first_route.rst
route_reserve_25,routing,80.7,0.0,8.6,218,0,7378,59646,first_route.rst
route_reserve_10,routing,66.2,0.0,8.6,13,0,7383,59666,first_route.rst
eco_trial_margins,eco (trial),67.7,0.0,16.8,,0,7651,64010,first_route.rst
route_incremental_after_repair,routing,103.5,0.0,8.9,37,0,7389,59705,first_route.rst
route_full_after_repair,routing,88.4,0.0,8.5,4,0,7389,59705,first_route.rst
signoff_whole_stale_netlist,sign-off (failed: rtl gatesim structure ir record),93.5,,8.5,,0,7383,59666,first_signoff.rst
signoff_whole_second,sign-off (failed: electrical ir record),106.1,,8.3,4,0,7389,59705,first_signoff.rst
route_case_ports,routing,55.5,0.0,9.6,3,0,7370,59589,first_signoff.rst
eco_slew,eco,55.5,0.0,9.6,,0,7370,59598,first_signoff.rst
signoff_after_slew_fix,sign-off partial (slack electrical clocks pass),82.9,,8.9,3,0,7370,59598,first_signoff.rst
grid_dense_all_macros,routing,61.6,0.0,9.4,71,0,7408,59717,grid_ir_drop.rst
grid_btb_light,global route (failed: setup),-49.2,,,2,,,,grid_ir_drop.rst
grid_dense_queue_btb_tags,routing,60.7,0.0,8.0,1,0,7433,59916,grid_ir_drop.rst
signoff_ir_partial,sign-off partial (power ir slack electrical corners clocks pass),78.4,,4.1,1,0,7434,59939,grid_ir_drop.rst
signoff_whole_record,sign-off (pass),78.4,,4.1,1,0,7434,59939,grid_ir_drop.rst
signoff_clean_checkout,sign-off from a clean checkout (pass),78.4,,4.1,1,0,7434,59939,clean_checkout_signoff.rst
reset_rebuild_frozen_route,global route (failed: setup),-73.7,-2758.2,-3.5,9,,7390,59498,reset_phase_closure.rst
reset_hold_repaired_first,global route (failed: setup),-57.2,-912.1,4.1,8,,7401,59807,reset_phase_closure.rst
reset_second_repair,routing (sign-off electrical failed),67.4,0.0,8.5,6,0,7437,60061,reset_phase_closure.rst
reset_port_buffers_kept,routing,149.0,0.0,6.9,22,0,7480,60078,reset_phase_closure.rst
signoff_reset_fault_quoting,sign-off (failed: faults),149.4,,8.6,22,0,7480,60078,reset_phase_closure.rst
signoff_reset_record,sign-off (pass),149.4,,8.6,22,0,7480,60078,reset_phase_closure.rst
signoff_clean_checkout_reset,sign-off from a clean checkout (pass; views check failed in the clone),149.4,,8.6,22,0,7480,60078,clean_checkout_signoff.rst
signoff_release_1_0_clean_checkout,sign-off from a clean checkout (pass),149.4,,8.6,22,0,7480,60078,release_1_0.rst
eco1_replay_threshold,engineering change on the 1.0 layout (sign-off pass),149.6,,8.8,,0,7482,60097,eco1_replay_threshold.rst
signoff_release_1_1_clean_checkout,sign-off of 1.0 and the change from a clean checkout (pass),149.6,,8.8,,0,7482,60097,release_1_1.rst
grade_first_paths,placement at 1.0 ns before repair (failed: 382 endpoints),-162.6,,,,,,,grade_first_paths.rst
grade_first_placement,placement at 1.0 ns,47.5,0.0,-8.0,,,7335,58309,grade_first_paths.rst
grade_first_route,routing at 1.0 ns,42.4,0.0,9.9,3,0,7590,61223,grade_closure.rst
grade_first_signoff,sign-off of the grade (failed: electrical),40.1,,8.6,3,0,7591,61236,grade_closure.rst
grade_eco_scan_enable,sign-off electrical and slack after the ECO slew repair (pass),40.1,,8.6,3,0,7592,61244,grade_closure.rst
grade_grid_m7_double,routing with M7 straps doubled (rejected: IR drop 2.13% on VSS),64.8,0.0,9.2,4,0,7572,60560,grade_closure.rst
grade_signoff_record,sign-off of the grade with --record (pass),40.1,,8.6,3,0,7592,61244,grade_closure.rst
grade_signoff_release,sign-off of the grade with --release (pass),40.1,,8.6,3,0,7592,61244,grade_closure.rst
signoff_release_1_2_clean_checkout,sign-off of releases 1.0 and 1.1 and of the 1 GHz grade from a clean checkout (pass; figures of the grade),40.1,,8.6,3,0,7592,61244,release_1_2.rst
cg_layout_1_serpentine,final stage (hold cells 10210 from scan links across gated subtrees),42.2,0.0,9.2,,2,7140,57366,cg_first_placement.rst
cg_layout_2_stitched_by_gate,final stage (hold cells 3118),77.3,0.0,8.7,,0,,,cg_first_placement.rst
cg_layout_3_rule_applied,final stage and first whole sign-off (own checks could not model an RVT gate),100.1,0.0,9.2,,0,,50083,cg_first_placement.rst
cg_signoff_record,sign-off of the gated block with --record (pass),59.7,,6.8,7,0,6712,50166,cg_closure.rst
cg_signoff_release,sign-off of the gated block with --release (pass),59.7,,6.8,7,0,6712,50166,cg_closure.rst
signoff_release_1_3_clean_checkout,sign-off of releases 1.0 to 1.3 from a clean checkout (pass; figures of the gated block),59.7,,6.8,7,0,6712,50166,release_1_3.rst
m14_first_layout,final stage of the derivative's first layout,121.0,0.0,10.3,2,0,6646,48787,m14_first_layout.rst
m14_signoff_first,sign-off of the derivative with --release (failed: no record rows yet),123.5,,10.0,2,0,6646,48787,m14_closure.rst
m14_signoff_record,sign-off of the derivative with --record (pass),123.5,,10.0,2,0,6646,48787,m14_closure.rst
signoff_release_1_5_clean_checkout,sign-off of all seven levels from a clean checkout (pass; figures of the derivative),123.5,,10.0,2,0,6646,48787,release_1_5.rst
filter_mend_1g_first,sign-off of the grade's first mended layout with --record (failed: VDD drop 2.36%),53.4,,8.0,,0,7532,61229,filter_mend.rst
filter_mend_1g_grid,sign-off --only ir slack electrical of the grade rebuilt with straps 1.5 um from the macros (pass),66.1,,4.7,,0,7511,61140,filter_mend.rst
filter_mend_1g_record,sign-off of the mended grade with --record (pass),66.1,,4.7,,0,7511,61140,filter_mend.rst
filter_mend_m14_record,sign-off of the mended derivative with --record (pass),85.5,,8.5,,0,6604,48200,filter_mend.rst
filter_mend_eco2_record,sign-off of release 1.4's change with the mend on spares with --record (pass),58.9,,9.2,,0,6897,51401,filter_mend.rst
signoff_release_1_6_clean_checkout,sign-off of the four delivered levels from a clean checkout (pass; views check of the change failed in shift mode; figures of the change),58.9,,9.2,,0,6897,51401,release_1_6.rst
reset_mend_1g_record,sign-off of the grade rebuilt with both mends with --record (pass),74.4,,4.5,,0,7550,61133,reset_mend.rst
reset_mend_m14_record,sign-off of the derivative rebuilt with both mends with --record (pass),123.0,,9.5,,0,6629,48240,reset_mend.rst
reset_mend_eco2_first,sign-off of release 1.4's change with both mends on spares with --record (failed: gatesim and equiv on the change's synthesized netlist of release 1.6),58.6,,8.7,,0,6897,51401,reset_mend.rst
reset_mend_eco2_record,sign-off of release 1.4's change with both mends on spares with --record after its synthesis (pass),58.6,,8.7,,0,6897,51401,reset_mend.rst
signoff_release_1_7_clean_checkout,sign-off of the four delivered levels from a clean checkout with --release (pass; own checks and views checks pass; figures of the change),58.6,,8.7,,0,6897,51401,release_1_7.rst
