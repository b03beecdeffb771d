# Tree finishing
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port buffer
# The port fed the tree's roots 30 and 120 um away, which showed the top 21 fF and a
# 184 ps slew. One buffer beside the pin drives them now.
set port_net [$block findNet core_clk]
set port_loads {}
foreach iterm [$port_net getITerms] {
  lappend port_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set core [$block getCoreArea]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {double(max([$port_box xCenter], [$core xMin])) / $dbu + 1}]
set port_y [expr {double(min(max([$port_box yCenter], [$core yMin]), [$core yMax])) / $dbu}]
insert_buffer -load_pins $port_loads -buffer_cell BUFx12f_ASAP7_75t_SL -location [list $port_x $port_y] \
  -buffer_name clock_port -net_name clock_port_net
foreach iterm [$port_net getITerms] {
  [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
}

set_propagated_clock [all_clocks]

# Registers on branch buffers
# The builder leaves a few registers on a buffer that feeds leaves, about 30 ps ahead
# of their branch and at the end of its longest wire (80 ps of slew at SS in the stream
# entries). Each moves to the nearest of those leaves.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "cts_finish: %s clock from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
estimate_parasitics -placement

# Clock gates onto the tree
# The tree builder balances each gated branch against the free registers only roughly,
# up to 25 ps apart at SS. Each gate moves to the ungated tree's buffer whose output
# arrives when the gate's registers then meet the free registers' mean, at a cost of
# 1 ps a micron of new wire. Each gate that a buffer gains counts 1 ps on its output
# until the parasitics are estimated again, after each of two rounds.
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow]} {
    return 1e6
  }
  return [expr {[dict get $times core_clk slow] * 1e12}]
}

proc gate_of {net} {
  global gate_cache
  set name [$net getName]
  if {![info exists gate_cache($name)]} {
    set gate_cache($name) ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate_cache($name) [$inst getName]
      } elseif {[string match BUF* $master]} {
        set gate_cache($name) [gate_of [[$inst findITerm A] getNet]]
      }
    }
  }
  return $gate_cache($name)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach round {1 2} {
  array unset gate_cache
  set free {}
  set gated {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    set time [expr {[dict get $corners slow] * 1e12}]
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gated $gate $time
    }
  }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]

  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [gate_of $output] ne ""} continue
    lassign [$inst getLocation] x y
    dict set candidates [$inst getName] [list $output [slow_arrival [get_pins [$inst getName]/Y]] $x $y]
  }

  set moves 0
  dict for {name times} $gated {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set old_driver [[driver_of [$clock_pin getNet]] getName]
    if {![dict exists $candidates $old_driver]} continue
    set wanted [expr {[lindex [dict get $candidates $old_driver] 1] + $free_mean - $mean}]
    lassign [$gate getLocation] x y
    set best ""
    set best_cost [expr {abs($free_mean - $mean)}]
    dict for {buffer candidate} $candidates {
      lassign $candidate net arrival buffer_x buffer_y
      set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
      set cost [expr {abs($arrival - $wanted) + $distance}]
      if {$cost < $best_cost} {
        set best $buffer
        set best_cost $cost
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    lassign [dict get $candidates $best] net arrival
    $clock_pin disconnect
    $clock_pin connect $net
    dict set candidates $best [lreplace [dict get $candidates $best] 1 1 [expr {$arrival + 1}]]
    dict set candidates $old_driver [lreplace [dict get $candidates $old_driver] 1 1 \
      [expr {[lindex [dict get $candidates $old_driver] 1] - 1}]]
    puts [format "cts_finish: round %d, %s from %s to %s, %.0f ps at its output (wanted %.0f), %.1f um away" \
      $round $name $old_driver $best $arrival $wanted $best_distance]
    incr moves
  }

  # Tree buffers left without loads go.
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf* [$inst getName]] && ![string match clkbuf* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
  estimate_parasitics -placement
  puts [format "cts_finish: round %d, free registers' mean %.1f ps, %d gates moved" $round $free_mean $moves]
}

# SRAM clock pins onto the register tree
# Each pin joins the tree buffer that best trades an arrival about 150 ps before the
# registers' mean at SS against 2 ps for each micron of wire. Clocked early, an SRAM
# meets its 50 ps input hold without hold buffers, and its 218 ps clock-to-output still
# covers the hold of its read paths. At 0.5 ps a micron the pins took buffers up to
# 147 um away, which saw up to 610 ps of slew and slowed the trees above the gates.
set target [expr {[mean_clock_arrival core_clk slow] - 150}]

foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_cost 1e18
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf*_$root_name* $name]} continue
    set arrival [get_property [get_pins $name/Y] arrival_max_rise]
    lassign [$inst getLocation] buffer_x buffer_y
    set distance [expr {double(abs($buffer_x - $x) + abs($buffer_y - $y)) / $dbu}]
    set cost [expr {abs($arrival - $target) + 2.0 * $distance}]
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
