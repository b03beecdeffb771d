# Clock insertion, slew, hold buffers and slack of a slice database after the tree stage
# DATABASE=... SLOW_LIBS=... FAST_LIBS=... openroad -no_init -exit scripts/slice_clock.tcl (make slice-clock)
set database $::env(DATABASE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/pack_slice.func.sdc"}]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Insertion is read as the views read it, with the clock port undriven.
set ::block_views 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "slice_clock: $database"

# gated or free branch of each sink
proc branch_of {net} {
  global branch_cache
  set name [$net getName]
  if {[info exists branch_cache($name)]} {
    return $branch_cache($name)
  }
  set result free
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list gated [$inst getName]]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set result [branch_of [[$inst findITerm A] getNet]]
    }
  }
  set branch_cache($name) $result
  return $result
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%6d sinks  mean %6.1f  min %6.1f  max %6.1f  spread %6.1f" \
    [llength $values] $mean $low $high [expr {$high - $low}]]
}

# insertion
set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner {slow fast} {
  set all {}
  set by_branch(free) {}
  set by_branch(gated) {}
  set gate_means {}
  array unset per_gate
  dict for {pin corners} $sinks {
    if {![dict exists $corners $corner]} continue
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend all $time
    set iterm [sta::sta_to_db_pin $pin]
    set kind [branch_of [$iterm getNet]]
    lappend by_branch([lindex $kind 0]) $time
    if {[lindex $kind 0] eq "gated"} {
      lappend per_gate([lindex $kind 1]) $time
    }
  }
  puts "insertion $corner all    [summary $all]"
  puts "insertion $corner free   [summary $by_branch(free)]"
  puts "insertion $corner gated  [summary $by_branch(gated)]"
  if {$corner eq "slow"} {
    foreach gate [lsort [array names per_gate]] {
      set clock_pin [get_pins $gate/CLK]
      set gate_arrival [expr {[get_property $clock_pin arrival_max_rise] * 1.0}]
      puts [format "  gate %-50s clk %6.1f  %s" $gate $gate_arrival [summary $per_gate($gate)]]
    }
  }
}

# clock slew, worst over both corners
set slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend slews [list [expr {[get_property $pin slew_max] * 1.0}] [get_full_name $pin] \
      [[[$iterm getInst] getMaster] getName]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 5] {
  puts [format "clock slew %.1f ps at %s (%s)" {*}$entry]
}
foreach entry $slews {
  if {![string match fakeram* [lindex $entry 2]]} {
    puts [format "clock slew worst at a cell %.1f ps at %s (%s)" {*}$entry]
    break
  }
}

# clock port load
report_net -corner slow core_clk
set port_net [$block findNet core_clk]
foreach iterm [$port_net getITerms] {
  puts "core_clk load: [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
}

# cells and hold buffers, as cell_shares counts them
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*}
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set clock_buffers 0
set clock_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set physical 0
  foreach pattern $physical_types {
    if {[string match $pattern [$master getType]]} {
      set physical 1
    }
  }
  if {$physical} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clk* [$inst getName]] && [string match BUF* [$master getName]]} {
    incr clock_buffers
    set clock_area [expr {$clock_area + $area}]
  }
}
puts [format "cells %d, area %.1f um2" $cells $cell_area]
puts [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts [format "clock buffers %d, %.1f um2" $clock_buffers $clock_area]

# slack with the flow's driven clock port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set driven [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach corner {slow fast} {
  set all {}
  dict for {pin corners} $driven {
    if {[dict exists $corners $corner]} {
      lappend all [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  puts "insertion $corner driven [summary $all]"
}
foreach corner {slow fast} {
  puts [format "slack %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
report_tns
report_worst_slack -max
report_worst_slack -min
