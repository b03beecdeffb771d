# Repair ECO on the routed top: the project's ECO (eco.tcl), with the incremental global
# route allowed to end on congestion
# The top's global route ends with some overflow that the detailed router clears
# locally (-allow_congestion, route.mk). Without the flag, 'global_route -end_incremental'
# stopped with GRT-0116 even when nothing had changed (run 23), so here every call that
# ends an incremental route gets it. The slice runs eco.tcl unchanged.
rename global_route global_route_bare
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list global_route_bare {*}$args]
}
source flow/scripts/eco.tcl
