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

# As in the earlier stages (top_clock_finish.tcl), setup is repaired with scan_en at 0,
# since the shift paths run at 100 MHz, and the delay cells serve hold repair only.
source flow/scripts/hold_buffers.tcl

rename repair_timing repair_timing_bare
proc repair_timing {args} {
  if {"-setup" in $args} {
    set_dont_use [get_lib_cells */HB*]
    set_case_analysis 0 [get_ports scan_en]
    remove_hold_buffers_on_setup_paths
    uplevel 1 [list repair_timing_bare {*}$args]
    unset_case_analysis [get_ports scan_en]
  } else {
    unset_dont_use [get_lib_cells */HB*]
    uplevel 1 [list repair_timing_bare {*}$args]
    set at [lsearch -exact $args -hold_margin]
    mend_hold [expr {$at >= 0 ? [lindex $args [expr {$at + 1}]] : 0}]
  }
}
rename repair_design repair_design_bare
proc repair_design {args} {
  set_dont_use [get_lib_cells */HB*]
  uplevel 1 [list repair_design_bare {*}$args]
}

source flow/scripts/eco.tcl
