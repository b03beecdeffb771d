# Hold buffers of the top, sourced by its tree stage (top_clock_finish.tcl) and by its
# ECO (top_eco.tcl)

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
  puts "hold buffers: [dict size $found] on failing setup paths made plain buffers"
  dict for {name flag} $found {
    replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  }
}

# Hold endpoints that the repair leaves short
# Run 51's ECO stopped its hold repair at -11.4 ps at SS on ret_data_pin[15] (RSZ-0064):
# the return link's register stood 80 um from its input port, behind 60 ps of wire from
# the port's buffer, with 282 ps of setup slack. Each endpoint still short of the margin
# after the repair gets one delay cell at its own data pin, HB1xp67 for a shortfall up
# to 20 ps and HB2xp67 up to 40 ps, where its setup slack is at least 60 ps. The cell
# splits the net, whose extracted parasitics then no longer apply, so the slack read
# after it is not trusted and there is one round only: on run 51's routed database a
# second to fourth round each read the endpoint short again without its wire and added
# another cell. Output ports, larger shortfalls and endpoints with less setup slack are
# left and listed.
proc mend_hold {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend short [get_property $path endpoint] [get_property $path slack]
  }
  set mended 0
  foreach {pin slack} $short {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set shortfall [expr {$margin - $slack}]
    if {[get_property $pin is_port] || $setup < 60.0 || $shortfall > 40.0} {
      puts [format "hold buffers: left short of the hold margin: %s (hold %.1f ps, setup %.1f ps)" $name $slack $setup]
      continue
    }
    set cell [expr {$shortfall <= 20.0 ? "HB1xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_mend -net_name hold_mend_net
    incr mended
  }
  puts "hold buffers: $mended delay cells added at endpoints that hold repair left short"
}
