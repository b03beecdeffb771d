# SRAM clock pins onto the register tree
# Each pin joins the tree buffer nearest to it whose output arrives about 150 ps before
# the registers' mean at SS. Clocked early, an SRAM meets its 50 ps input hold without
# hold buffers, and its 218 ps clock-to-output still covers the hold of its read paths.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival core_clk slow] - 150}]

foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_cost 1e18
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf*_$root_name $name]} continue
    set arrival [get_property [get_pins $name/Y] arrival_max_rise]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
    set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_finish: no buffer of the $root_name tree for $inst_name"
  }
  $pin connect [[$best findITerm Y] getNet]
  puts [format "cts_finish: %s clk on %s, %.0f ps at its output (target %.0f), %.1f um away" \
    $inst_name [$best getName] $best_arrival $target $best_distance]
}

# Repair against the built tree
# With clock_tree_built set, the SDC counts its port budgets from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# scan_en is left free from here on, so repair also times the enable's own paths.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
repair_timing_helper
detailed_placement
check_placement -verbose
