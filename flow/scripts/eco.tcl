# Repair ECO on a routed level
# At the slice (ECO_HOLD_PORTS = 1) every cell and net on a path from or to a port, and
# the port registers, are held (see below), except the cones of output ports that still
# miss setup at the slow corner after the repair of the rest. Both levels (ECO_SETUP = 1)
# get setup repair as well as hold and slew. Clock leaves whose far sinks exceed
# ECO_CLOCK_SLEW are split first. Only the nets that the ECO changes are routed again,
# and every other wire stays as it was. The result is written as 5_4_eco.odb, which the
# project's Makefile copies to 5_route.odb for the finish stage. The router's own
# 5_3_fillcell.odb is read, so a rerun starts afresh.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source flow/scripts/eco_wires.tcl

# abstracts of hardened blocks
# A block's abstract can be written again after the level above was routed round it.
# Each block named in ECO_BLOCKS takes its obstructions from its current LEF (among
# ADDITIONAL_LEFS) when its size and pins are unchanged. The level's wires must keep
# clear of the new obstructions too, which the sign-off DRC checks.
proc lef_macro {file name} {
  set shapes [dict create]
  set in_macro 0
  set owner ""
  set layer ""
  foreach line [split [read [open $file]] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set in_macro [expr {[lindex $words 1] eq $name}] }
      SIZE { if {$in_macro} { dict set shapes size [list [lindex $words 1] [lindex $words 3]] } }
      PIN { if {$in_macro} { set owner [lindex $words 1] } }
      OBS { if {$in_macro} { set owner OBS } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$in_macro && $owner ne ""} {
          set box [lmap value [lrange $words 1 4] {expr {round($value * 1000)}}]
          dict lappend shapes $owner [list $layer {*}$box]
        }
      }
      END { if {$in_macro && [lindex $words 1] in [list $owner $name]} { set owner "" } }
    }
  }
  return $shapes
}

proc master_boxes {boxes} {
  return [lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
}

foreach name [expr {[info exists ::env(ECO_BLOCKS)] ? $::env(ECO_BLOCKS) : {}}] {
  set lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */$name.lef]
  set master [[ord::get_db] findMaster $name]
  if {$lef eq "" || $master eq "NULL"} {
    error "eco: block $name has no LEF among ADDITIONAL_LEFS or no master"
  }
  set shapes [lef_macro $lef $name]
  lassign [dict get $shapes size] width height
  if {[$master getWidth] != round($width * 1000) || [$master getHeight] != round($height * 1000)} {
    error "eco: $name in $lef has another size than the routed level's"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[master_boxes $boxes] ne [lsort [dict get $shapes [$mterm getName]]]} {
      error "eco: pin [$mterm getName] of $name differs in $lef"
    }
  }
  set old [master_boxes [$master getObstructions]]
  if {$old ne [lsort [dict get $shapes OBS]]} {
    foreach box [$master getObstructions] {
      odb::dbBox_destroy $box
    }
    foreach shape [dict get $shapes OBS] {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $master [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    puts "eco: obstructions of $name taken from $lef ([llength $old] boxes replaced)"
  }
}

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

# A search frees the path ends of the one before, so each is read at once. The search
# returns a path for each group, so the worst of them is taken.
proc worst_path {delay corner} {
  set worst ""
  foreach path [sta::find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [lindex $worst 0]} {
      set worst [list [$path slack] [get_full_name [$path pin]]]
    }
  }
  return $worst
}

proc report_eco {stage} {
  set count [llength [sta::find_timing_paths -path_delay min -corner fast -slack_max 6 \
    -group_path_count 100000 -endpoint_path_count 1]]
  lassign [worst_path min fast] slack pin
  puts [format "eco %s: hold %.2f ps at fast (%s), %d endpoints under 6 ps" $stage \
    [sta::time_sta_ui $slack] $pin $count]
  # Setup is read with scan_en at 0, since the shift paths run at 100 MHz.
  set_case_analysis 0 [get_ports scan_en]
  lassign [worst_path max slow] slack pin
  puts [format "eco %s: setup %.2f ps at slow (%s)" $stage [sta::time_sta_ui $slack] $pin]
  unset_case_analysis [get_ports scan_en]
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

# New and resized cells are placed, every other cell stays where it is.
proc place_changed {before} {
  set block [ord::get_db_block]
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
  return [list $added $resized]
}

# pins of each signal net, to find the nets that an edit changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Masters of one footprint, such as the Vt flavours of a cell, have the same size and
# pin shapes, so a swap between them where the cell stands needs no new wire.
proc same_footprint {old new} {
  set old [[ord::get_db] findMaster $old]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    foreach side [list $mterm $other] {
      set boxes {}
      foreach mpin [$side getMPins] {
        lappend boxes {*}[master_boxes [$mpin getGeometry]]
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes end] ne [lindex $shapes end-1]} {
      return 0
    }
  }
  return 1
}

proc changed_nets {pins_before resized before places_before} {
  set block [ord::get_db_block]
  set changed [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  set swapped 0
  foreach inst $resized {
    if {[same_footprint [dict get $before [$inst getName]] [$inst getMaster]] &&
        [$inst getLocation] eq [dict get $places_before [$inst getName]]} {
      incr swapped
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  puts "eco: $swapped cells swapped in place to a master of the same footprint, their wires kept"
  set nets {}
  dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

# ECO route
# Only the changed nets lose their wires. They are routed in a session of its own
# (eco_route.tcl) in which every other wire is held as special wiring, and their new
# wires are copied back. Left in place in this session, the old wires did not hold: the
# router took up every net and met them as obstacles (about 778,000 violations at 50%
# of its first pass, record 008). Routing the whole level again from its guides, as
# runs 29 to 61 did, laid 155 nets at the top over 100 um beyond their pins' span
# (record 023).
proc route_changed {nets cells stage} {
  set block [ord::get_db_block]
  set routed [dict create]
  set open $nets
  set out [open $::env(OBJECTS_DIR)/$stage.cells w]
  foreach inst $cells {
    puts $out [$inst getName]
  }
  close $out
  for {set round 1} {1} {incr round} {
    foreach net $open {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set name $stage-$round
    set ::env(ECO_DEF) $::env(OBJECTS_DIR)/$name.def
    set ::env(ECO_NETS) $::env(OBJECTS_DIR)/$name.nets
    set ::env(ECO_CELLS) $::env(OBJECTS_DIR)/$stage.cells
    set ::env(ECO_WIRES) $::env(OBJECTS_DIR)/$name.wires
    set ::env(ECO_DRC) $::env(REPORTS_DIR)/$name.drc.rpt
    set ::env(ECO_CONGESTION) $::env(REPORTS_DIR)/$name.congestion.rpt
    write_def $::env(ECO_DEF)
    set out [open $::env(ECO_NETS) w]
    foreach net $open {
      puts $out [$net getName]
    }
    close $out
    file delete -force $::env(ECO_WIRES) $::env(ECO_WIRES).violations
    set log $::env(LOG_DIR)/$name.log
    puts "eco: routing [llength $open] nets ($log)"
    # The route keeps only the held wires round the open nets. Should a new wire leave
    # that area, the round is routed again with every held wire.
    set ::env(ECO_ROUTE_MARGIN) 10
    set ::env(ECO_ROUTE_ROUND) $round
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit flow/scripts/eco_route.tcl >& $log} message]} {
      if {![string match "*runs outside the tiles*" [exec tail -5 $log]]} {
        error "eco: the route of $name failed ($message), see $log"
      }
      puts "eco: a wire of $name left the tiles round the open nets, routed again with every held wire"
      set ::env(ECO_ROUTE_MARGIN) 0
      set log $::env(LOG_DIR)/$name-whole.log
      if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit flow/scripts/eco_route.tcl >& $log} message]} {
        error "eco: the route of $name failed ($message), see $log"
      }
    }
    set back [dict create]
    foreach line [split [string trim [read [open $::env(ECO_WIRES)]]] \n] {
      lassign $line net_name ops
      build_wire [$block findNet $net_name] $ops
      dict set back $net_name 1
      dict set routed $net_name 1
    }
    foreach net $open {
      if {![dict exists $back [$net getName]]} {
        error "eco: [$net getName] did not come back from the route of $name"
      }
    }
    puts "eco: [exec grep -h FLW-0971 $log]"

    # A held wire can stand where a new wire must pass, and the router cannot move it.
    # The nets named in the violations that are left, held or new, are routed once more
    # with every other wire held, up to three rounds. Adding every held net within 1.5 um
    # of a violation took 8 pin-access shorts on M2 to 913 nets to route again, with
    # 2,727 violations after the first pass (trial on run 60's slice).
    set again [split [string trim [read [open $::env(ECO_WIRES).violations]]] \n]
    if {![llength $again] || $round == 3} {
      break
    }
    set open [lmap net_name $again {$block findNet $net_name}]
  }
  puts "eco: [dict size $routed] nets routed for $stage ([llength $nets] changed, the others\
    opened where violations were left), every other wire held"
}

# repair
remove_fillers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# clock leaves over the slew limit
# The tree builder clusters a leaf's registers by distance but lays no wire, and run 60's
# slice had leaves of 30 registers whose M2 and M3 wire of about 140 um took the far
# sinks to 164 ps of slew at TT (the limit is 60 ps), with the buffer's output at 12 ps.
# Such a leaf is split along its longer side: a copy of its buffer, placed at the centre
# of the half of the sinks farther from the buffer, takes them over and is driven from
# the leaf itself. Only leaf nets, which carry no clock rule, are routed again; a copy on
# the leaf's input net took that net's rule of double spacing into rows already routed
# full, and the router left shorts there (trial on run 60's slice). The far sinks gain
# the copy's delay and lose most of their wire's. The slow corner's slew is compared,
# since the ECO has no typical corner.
proc split_clock_leaves {limit} {
  set block [ord::get_db_block]
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {![dict exists $worst [$net getName]] || $slew > [dict get $worst [$net getName]]} {
        dict set worst [$net getName] $slew
      }
    }
  }
  set changed {}
  dict for {name slew} $worst {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    # A buffer or inverter that drives a net continues the tree. The tree builder's
    # dummy loads (clkload, an inverter with its output open) do not.
    set leaf 1
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaf 0
        }
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || !$leaf ||
        [llength $sinks] < 4} {
      puts "eco: clock net $name ([format %.1f $slew] ps) drives buffers, left as it is"
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order {}
    foreach iterm $sinks x $xs y $ys {
      lappend order [list [expr {$axis ? $y : $x}] $x $y $iterm]
    }
    set order [lsort -real -index 0 $order]
    set half [expr {[llength $order] / 2}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set driver_at [expr {$axis ? $driver_y : $driver_x}]
    set far [expr {abs($driver_at - [lindex $low 0 0]) > abs($driver_at - [lindex $high end 0]) ? $low : $high}]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    set copy_net [odb::dbNet_create $block ${name}_split]
    $copy_net setSigType CLOCK
    foreach entry $far {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $copy_net
    }
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    lappend changed $net $copy_net
    puts [format "eco: clock net %s split, %.1f ps at slow, %d of %d sinks to %s" $name $slew \
      [llength $far] [llength $sinks] [$copy getName]]
  }
  return $changed
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
if {$::env(ECO_CLOCK_SLEW) > 0} {
  set clock_nets [split_clock_leaves $::env(ECO_CLOCK_SLEW)]
  if {[llength $clock_nets]} {
    lassign [place_changed $before] added resized
    route_changed [lsort -unique $clock_nets] [concat $added $resized] 5_4_0_eco_clock
    read_extracted 5_4_eco_clock
    report_eco clock
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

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

lassign [place_changed $before] added resized
dict for {name inst} $held_insts {
  if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
    error "eco: held cell $name was resized"
  }
}
foreach object $touch_held {
  $object setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/5_4_1_eco_repair.odb

set nets [changed_nets $pins_before $resized $before $places_before]
if {![llength $nets]} {
  puts "eco: nothing to change, the routed database stands"
} else {
  route_changed $nets [concat $added $resized] 5_4_2_eco_route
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
