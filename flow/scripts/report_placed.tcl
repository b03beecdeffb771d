# Placed timing, size and utilization summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/placed_summary.rpt w]

# size
set counts [dict create cells 0 flops 0 gates 0 taps 0 buffers 0 slvt 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d (flops %d, clock gates %d, buffers %d), taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] \
  [dict get $counts taps] [dict get $counts macros]]
puts $report [format "SLVT %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# timing at each corner
estimate_parasitics -placement
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene min])}]]
}

# Five worst setup paths at the slow corner, one per endpoint. Depth counts the cells
# between the launching register (or port) and the endpoint.
puts $report "\nworst setup paths (slow)"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 4] {
  set start [get_full_name [get_property $path startpoint]]
  set outputs 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string match */* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  set depth [expr {[string match */* $start] ? $outputs - 1 : $outputs}]
  puts $report [format "%8.1f ps  depth %2d  %s -> %s" [get_property $path slack] $depth \
    $start [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $::env(REPORTS_DIR)/placed_paths.rpt
