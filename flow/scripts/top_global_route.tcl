# Global routing of the top, in place of the flow's global_route.tcl
# The top's global route ends with a few dozen overflows after its extra iterations,
# which the detailed router clears locally (-allow_congestion in GLOBAL_ROUTE_ARGS). The
# flow's own script then opens an incremental route for power recovery, whose closing
# 'global_route -end_incremental' has no -allow_congestion and stops with GRT-0116 even
# when nothing changed (run 23). Power recovery is off (RECOVER_POWER = 0) and the flow's
# repair is skipped (SKIP_INCREMENTAL_REPAIR, route.mk), so this script runs pin access,
# the global route and the clock balance on its parasitics (top_clock_trim.tcl), and
# writes the guides and the database as the flow's step does. The top's own repair
# follows in a session of its own (top_grt_repair.tcl).
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

proc top_global_route {} {
  source_step_tcl PRE GLOBAL_ROUTE
  if {$::env(RECOVER_POWER) != 0 || !$::env(SKIP_INCREMENTAL_REPAIR)} {
    error "top_global_route.tcl runs neither power recovery nor repair: set RECOVER_POWER = 0 and SKIP_INCREMENTAL_REPAIR = 1"
  }
  log_cmd pin_access
  log_cmd global_route -congestion_report_file $::global_route_congestion_report \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  if {![grt::have_routes]} {
    error "global route wrote no routes"
  }
  set_propagated_clock [all_clocks]
  log_cmd estimate_parasitics -global_routing
  source flow/scripts/top_clock_trim.tcl
  report_metrics 5 "global route"
  write_guides $::env(RESULTS_DIR)/route.guide
  source_step_tcl POST GLOBAL_ROUTE
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
top_global_route
