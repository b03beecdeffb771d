# Repair ECO on a routed level
# At the slice (ECO_HOLD_PORTS = 1) every cell and net on a path from or to a port, and
# the port registers, are held (see below), except the cones of output ports that still
# miss setup at the slow corner after the repair of the rest. Both levels (ECO_SETUP = 1)
# get setup repair as well as hold and slew. The result is written as 5_4_eco.odb, which the project's Makefile copies to
# 5_route.odb for the finish stage. The router's own 5_3_fillcell.odb is read, so a
# rerun starts afresh.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The SDC counts its port budgets from the built tree, as sign-off does. scan_en is
# left free, so the shift paths get their hold margin too.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# extracted parasitics
# Each corner reads the SPEF on its own. Read once for both, fast-corner hold came out
# 0.5 ps off sign-off's.
proc read_extracted {name} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# A search frees the path ends of the one before, so each is read at once.
proc report_eco {stage} {
  set count [llength [sta::find_timing_paths -path_delay min -corner fast -slack_max 6 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set worst [lindex [sta::find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
  puts [format "eco %s: hold %.2f ps at fast (%s), %d endpoints under 6 ps" $stage \
    [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]] $count]
  set worst [lindex [sta::find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
  puts [format "eco %s: setup %.2f ps at slow (%s)" $stage \
    [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
  set slew_count [sta::max_slew_violation_count]
  puts "eco $stage: $slew_count pins over their slew limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
  if {$slew_count < 200} {
    foreach corner $::env(CORNERS) {
      report_check_types -max_slew -corner $corner
    }
  }
}

define_process_corner -ext_model_index 0 X
read_extracted 5_4_eco_before
report_eco before

# held cells and nets
# A port's net, the logic between it and the registers, those registers, and every
# cell with a pin on such a net are held. The clock tree and scan_en's buffers behind
# its first net are left to the tools, which never size a clock net. Only the nets and
# the logic get dont_touch: with it on a register, hold repair stopped with RSZ-3009 on
# a load list it had emptied, so the registers are checked after repair instead.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "out" && [$iterm isOutputSignal]) ||
        ($direction eq "in" && [$iterm isInputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc port_cone {net direction registers} {
  set nets [dict create]
  set insts [dict create]
  set waiting [list $net]
  for {set next 0} {$next < [llength $waiting]} {incr next} {
    set net [lindex $waiting $next]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set insts [$inst getName] $inst
      set leads_on [expr {$direction eq "out" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$leads_on || [dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach onward [signal_iterms $inst $direction] {
        lappend waiting [$onward getNet]
      }
    }
  }
  return [list $nets $insts]
}

set held_nets [dict create]
set held_insts [dict create]
foreach bterm [expr {$::env(ECO_HOLD_PORTS) ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in {core_clk scan_en}} {
    dict set held_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      dict set held_insts [[$iterm getInst] getName] [$iterm getInst]
    }
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
  lassign [port_cone $net $direction $registers] nets insts
  set held_nets [dict merge $held_nets $nets]
  set held_insts [dict merge $held_insts $insts]
}

set touch_held {}
dict for {name net} $held_nets {
  if {![$net isDoNotTouch]} {
    lappend touch_held $net
    $net setDoNotTouch 1
  }
}
dict for {name inst} $held_insts {
  if {![$inst isDoNotTouch] && ![dict exists $registers $name] && ![[$inst getMaster] isBlock]} {
    lappend touch_held $inst
    $inst setDoNotTouch 1
  }
}
puts "eco: [dict size $held_nets] nets and [dict size $held_insts] cells held at the ports"

# repair
remove_fillers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Routed, the slice's rank reorder had a 126-load select net at 0.36 ns of slew at FF,
# and hold came out 3.9 ps short at FF. Flat timing reads hold inside a block 4 to 6 ps
# worse than the block alone, and the ECO's own wires may take up to another picosecond,
# so hold is repaired to ECO_HOLD_MARGIN (7 ps at the slice).
repair_design -slew_margin 10
# Setup repair would size the port registers too, so they get dont_touch for it alone.
if {$::env(ECO_SETUP)} {
  set held_registers {}
  dict for {name inst} $held_insts {
    if {[dict exists $registers $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_registers $inst
    }
  }
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  foreach inst $held_registers {
    $inst setDoNotTouch 0
  }
  # An output port that still misses its budget at the slow corner gets its cone back:
  # the budget is the slice's contract with the top, and a faster path from the port
  # register meets it. Run 56 missed it by 18.0 ps on snd_data[4], whose SDFHx1 drove a
  # long wire at 210 ps of slew. Only those cones are opened, so no other port moves.
  if {$::env(ECO_HOLD_PORTS)} {
    set short_ports {}
    foreach path [sta::find_timing_paths -path_delay max -corner slow -to [all_outputs] \
        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path slack] < 5e-12} {
        lappend short_ports [get_full_name [$path pin]]
      }
    }
    foreach name $short_ports {
      set bterm [$block findBTerm $name]
      lassign [port_cone [$bterm getNet] in $registers] nets insts
      dict for {net_name net} $nets {
        $net setDoNotTouch 0
        dict unset held_nets $net_name
      }
      dict for {inst_name inst} $insts {
        if {![[$inst getMaster] isBlock]} {
          $inst setDoNotTouch 0
          dict unset held_insts $inst_name
        }
      }
      puts "eco: output $name misses setup at slow, its cone of [dict size $insts] cells is opened"
    }
    if {[llength $short_ports]} {
      dict for {name inst} $held_insts {
        if {[dict exists $registers $name] && ![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend held_registers $inst
        }
      }
      repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
      foreach inst $held_registers {
        $inst setDoNotTouch 0
      }
    }
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# placement of new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

dict for {name inst} $held_insts {
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    error "eco: held cell $name was resized"
  }
}
foreach object $touch_held {
  $object setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/5_4_1_eco_repair.odb

# incremental route
set rerouted [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_4_2_eco_grt.odb

if {![llength $added] && ![llength $resized]} {
  puts "eco: nothing to change, the routed database stands"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Every signal net loses its wires and keeps its guides, and the router routes the
# whole level again. With only the ECO's nets open, the router still took up every
# net and met the old wires as obstacles (about 778,000 violations at 50% of the first
# pass).
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"

# A pin's whole box, a gcell wider, on every signal layer
proc guide_over_pins {net} {
  set pitch 570
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set box [odb::Rect x [expr {[tcl::mathfunc::min {*}$xs] - $pitch}] \
    [expr {[tcl::mathfunc::min {*}$ys] - $pitch}] [expr {[tcl::mathfunc::max {*}$xs] + $pitch}] \
    [expr {[tcl::mathfunc::max {*}$ys] + $pitch}]]
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  for {set level 1} {$level <= $top} {incr level} {
    odb::dbGuide_create $net [$tech findRoutingLayer $level] NULL $box 0
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# An ECO route on a routed block can stop with DRT-1231 on a pin of a net that was not
# touched. Those nets lose their wires too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set iterm [$block findITerm [string trim $word ".,()"]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stuck [$iterm getNet]
    }
  }
  if {![llength $stuck]} {
    error $message
  }
  foreach net $stuck {
    puts "eco: DRT-1231 on [$net getName], its wires are removed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    guide_over_pins $net
  }
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_3_eco_route.odb

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extraction drops the router's patches from the wires, so the database is written first.
write_db $::env(RESULTS_DIR)/5_4_eco.odb
read_extracted 5_4_eco_after
report_eco after
