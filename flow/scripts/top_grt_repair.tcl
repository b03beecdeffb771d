# Repair of the top on global-route parasitics, after the global route and the clock balance
# With 367 overflows (run 46) each incremental reroute took minutes, and the flow's repair
# covered 6,000 of 64,500 drivers in 20 minutes. Without overflow it takes a few. Setup is
# repaired in the functional mode and hold in both, and the delay cells serve hold only,
# as in the tree stage (top_clock_finish.tcl). Run in the global-route session itself,
# right after the balance's incremental routes, repair_design stopped with EST-0104
# (inconsistent parasitics state, run 49), so it runs in a session of its own and
# rewrites the stage's database and guides.
utl::set_metrics_stage "globalroute_repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc report_repair {stage} {
  utl::info FLW 970 [format "%s: setup %.1f ps (TNS %.0f ps), hold %.1f ps, %d slew and %d capacitance pins over" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc reroute_repaired {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}

set_case_analysis 0 [get_ports scan_en]
report_repair "before repair, functional mode"
unset_case_analysis [get_ports scan_en]

# electrical
set_dont_use [get_lib_cells */HB*]
repair_design_helper
reroute_repaired

# setup in the functional mode, hold in both
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
reroute_repaired
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
report_repair "after repair, functional mode"
unset_case_analysis [get_ports scan_en]
report_repair "after repair, scan_en free"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
