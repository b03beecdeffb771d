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
# Hold buffers on failing setup paths
# A hold buffer made at the tree stage can stand on a net that also feeds a setup-critical
# load: on run 51's global route the settings register cfg_enable reached the north outer
# slice through an HB4xp67 (114 ps) ahead of the inverter that fans out to all four
# slices, and missed setup by 113 ps. Setup repair cannot take such a buffer out, so it
# becomes a plain buffer first, and hold repair, which runs after setup repair, buffers
# only the loads that need it on the routed parasitics. Removed outright inside the
# incremental global route, the buffer left a pin without a segment (GRT-0703).
proc remove_hold_buffers_on_setup_paths {} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[string match HB* [get_property $inst ref_name]]} {
        dict set found [get_full_name $inst] 1
      }
    }
  }
  puts "eco: [dict size $found] hold buffers on failing setup paths made plain buffers"
  dict for {name flag} $found {
    replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  }
}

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
  }
}
rename repair_design repair_design_bare
proc repair_design {args} {
  set_dont_use [get_lib_cells */HB*]
  uplevel 1 [list repair_design_bare {*}$args]
}

source flow/scripts/eco.tcl
