# ECO route of the nets that the ECO changed, with every other wire held
# The level is read from the ECO's DEF, and each routed net becomes special wiring,
# which neither router moves. The open nets are routed around it, and their wires are
# written as the encoder's steps for the ECO session to copy back. Routed from the
# .odb, the same recipe crashes, so the DEF is read.
source [file dirname [info script]]/eco_wires.tcl
# The top's route runs alone on the machine and takes ECO_ROUTE_THREADS.
set_thread_count [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : $::env(NUM_CORES)}]

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set names [split [string trim [read [open $::env(ECO_NETS)]]] \n]
set open_nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route: net $name still has its wires"
  }
  lappend open_nets $net
}

set dbu [$block getDbUnitsPerMicron]

# pins to keep clear
# A held wire on M1 or M2 over a new pin leaves the router no access to it, and it leaves
# a short there: 21 of them after a round of 1,374 nets on run 60's slice, and 24 after
# routing the 41 named nets again. So in the first round a net without a clock rule and
# with pins no more than 50 um apart whose M1 or M2 wire, or a via between them, lies over
# a pin of a cell that the ECO added or moved (ECO_CELLS) is routed again too: the
# slice's 208 clock nets then left 3 violations, against 8 without. Later rounds route
# only the nets named in violations. Keeping every open net's pins clear took those 208
# nets to 1,467 and left 51 violations after seven passes, and in a second round it took
# 2 violations to 31.
set bucket $dbu
set pin_boxes [dict create]
set new_cells [dict create]
foreach name [split [string trim [read [open $::env(ECO_CELLS)]]] \n] {
  dict set new_cells $name 1
}
foreach net $open_nets {
  foreach iterm [$net getITerms] {
    if {![dict exists $new_cells [[$iterm getInst] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
        dict lappend pin_boxes $x,$y $entry
      }
    }
  }
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc covers_pin {net} {
  upvar #0 pin_boxes pin_boxes bucket bucket
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set started 0
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      return 0
    }
    if {$op in {0 1 2 3}} {
      set started 0
      continue
    }
    if {$op ni {4 5 6 7}} continue
    if {$op in {4 5} && !$started} {
      set started 1
      continue
    }
    set shape [$wire getShape [$decoder getJunctionId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [$via getName] ni {VIA12 VIA23}} continue
    } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
      for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
        if {![dict exists $pin_boxes $x,$y]} continue
        foreach box [dict get $pin_boxes $x,$y] {
          lassign $box px0 py0 px1 py1
          if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
            return 1
          }
        }
      }
    }
  }
}

set freed 0
set limit [expr {50 * $dbu}]
foreach net [expr {$::env(ECO_ROUTE_ROUND) == 1 ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] eq "NULL" && [pin_span $net] <= $limit && [covers_pin $net]} {
    odb::dbWire_destroy [$net getWire]
    lappend open_nets $net
    incr freed
  }
}

# tiles round the open nets
# Held wires far from every open net can't meet a new wire, and each of the router's
# full passes visits every shape on the die (20 minutes a pass at the top with all of
# them held). So only the shapes within twice ECO_ROUTE_MARGIN of an open net's pins are
# kept, and each new wire must lie within ECO_ROUTE_MARGIN of them, which is checked
# below. A margin of 0 keeps every shape.
set tile [expr {10 * $dbu}]
set margin [expr {round($::env(ECO_ROUTE_MARGIN) * $dbu)}]
set kept [dict create]
set allowed [dict create]
proc mark_tiles {tiles x0 y0 x1 y1} {
  upvar #0 $tiles marked
  for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
    for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
      dict set marked $x,$y 1
    }
  }
}
proc in_tiles {tiles x0 y0 x1 y1} {
  upvar #0 $tiles marked
  for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
    for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
      if {[dict exists $marked $x,$y]} {
        return 1
      }
    }
  }
  return 0
}
proc all_in_tiles {tiles x0 y0 x1 y1} {
  upvar #0 $tiles marked
  for {set x [expr {$x0 / $::tile}]} {$x <= $x1 / $::tile} {incr x} {
    for {set y [expr {$y0 / $::tile}]} {$y <= $y1 / $::tile} {incr y} {
      if {![dict exists $marked $x,$y]} {
        return 0
      }
    }
  }
  return 1
}
if {$margin > 0} {
  foreach net $open_nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::max {*}$ys]
    mark_tiles kept [expr {max(0, $x0 - 2 * $margin)}] [expr {max(0, $y0 - 2 * $margin)}] \
      [expr {$x1 + 2 * $margin}] [expr {$y1 + 2 * $margin}]
    mark_tiles allowed [expr {max(0, $x0 - $margin)}] [expr {max(0, $y0 - $margin)}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  set die [$block getDieArea]
  set columns [expr {[$die xMax] / $tile + 1}]
  set rows [expr {[$die yMax] / $tile + 1}]
  set inside 0
  dict for {key value} $kept {
    lassign [split $key ,] x y
    if {$x < $columns && $y < $rows} {
      incr inside
    }
  }
  utl::info FLW 972 [format "ECO route: %d of the die's %d tiles of 10 um kept round the open nets." \
    $inside [expr {$columns * $rows}]]
  set filter [list in_tiles kept]
} else {
  set filter {}
}

# held wires
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  hold_as_special $net $filter
  incr held
}
utl::info FLW 970 "ECO route: $held nets held as they are, [llength $open_nets] nets to route,\
  $freed of them over the others' pins."

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set route_args [list -verbose 1 -droute_end_iter 12]
foreach {name option} {
  dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
} {
  if {[info exists ::env($name)]} {
    lappend route_args $option $::env($name)
  }
}

# Signal nets named in the router's violations
proc violating_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set count 0
  foreach line [split [read [open $report]] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {![string match "*srcs:*" $line]} continue
    foreach word [regexp -all -inline {\S+} $line] {
      if {![string match net:* $word]} continue
      set net [$block findNet [string range $word 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $count [dict values $nets]]
}

global_route -allow_congestion -congestion_report_file $::env(ECO_CONGESTION)
detailed_route {*}$route_args -output_drc $::env(ECO_DRC)
foreach net $open_nets {
  if {[$net getWire] eq "NULL"} {
    error "eco route: [$net getName] is left unrouted"
  }
}

# Every new wire must lie where the held wires were kept.
if {$margin > 0} {
  foreach net $open_nets {
    set point {}
    foreach op [wire_ops $net] {
      if {[lindex $op 0] in {path junction short vwire}} {
        set point {}
      } elseif {[lindex $op 0] in {point pointext}} {
        lassign $op kind x y
        if {![llength $point]} {
          set point [list $x $y]
        }
        lassign $point px py
        if {![all_in_tiles allowed [expr {min($x, $px)}] [expr {min($y, $py)}] \
            [expr {max($x, $px)}] [expr {max($y, $py)}]]} {
          error "eco route: [$net getName] runs outside the tiles kept round the open nets"
        }
        set point [list $x $y]
      }
    }
  }
}

# wires of the routed nets, and the signal nets named in violations that are left
set out [open $::env(ECO_WIRES) w]
foreach net $open_nets {
  puts $out [list [$net getName] [wire_ops $net]]
}
close $out
lassign [violating_nets $::env(ECO_DRC)] violations nets
set out [open $::env(ECO_WIRES).violations w]
foreach net $nets {
  puts $out [$net getName]
}
close $out
utl::info FLW 971 "ECO route: $violations violations left on [llength $nets] signal nets."
