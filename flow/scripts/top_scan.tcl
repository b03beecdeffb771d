# Scan chains and scan enable tree of the top
source flow/scripts/scan_stitch.tcl

# scan_en tree
# scan_en reaches every top flop, clock gate, scan_out gate and slice, about 12,000 pins
# in a ring around the slice block. Leaf buffers take up to 24 pins within 15 um, branch
# buffers up to 16 leaves within 60 um, and a spine of repeaters, one at each branch, runs
# from the port around the ring. One root for all branches left 6.8 ns of slew at the far
# branches after routing (run 24). Each buffer stands on a place of one of its loads, off
# the macros, so legalization moves it little.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing-driven global placement keeps the buffers of its own repair. Those on a net
# from a port come out here, and every load goes back on the port's net.
proc strip_buffers {net} {
  set buffers {}
  set inner_nets {}
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend inner_nets [[$inst findITerm Y] getNet]
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach inner $inner_nets {
    odb::dbNet_destroy $inner
  }
  return [list $loads [llength $buffers]]
}

set enable_net [[$block findBTerm scan_en] getNet]
lassign [strip_buffers $enable_net] loads placer_buffers

proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# the member nearest the members' centre, as {item x y}
proc centre_member {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set centre [list {} [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set best ""
  foreach member $members {
    if {$best eq "" || [distance $member $centre] < [distance $best $centre]} {
      set best $member
    }
  }
  return $best
}

# Splits {pin x y} entries in halves across the longer spread until each part has at
# most count members, all within radius of the part's centre member.
proc clusters {entries count radius} {
  if {[llength $entries] <= $count} {
    set centre [centre_member $entries]
    set reach [tcl::mathfunc::max {*}[lmap entry $entries {distance $entry $centre}]]
    if {$reach <= $radius} {
      return [list $entries]
    }
  }
  if {[llength $entries] == 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $count $radius] \
                 [clusters [lrange $sorted $half end] $count $radius]]
}

proc place_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One buffer for each cluster, on its centre member's place, fed from source_net.
# Returns the buffers' inputs as {pin x y}.
proc drive_clusters {block groups master prefix source_net} {
  set inputs {}
  set index 0
  foreach members $groups {
    lassign [centre_member $members] pin x y
    set buffer [place_buffer $block $master ${prefix}_$index $x $y]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    foreach member $members {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source_net
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

proc pin_entries {pins} {
  return [lmap pin $pins {
    lassign [$pin getAvgXY] found x y
    list $pin $x $y
  }]
}

# leaves and branches
set leaves [drive_clusters $block [clusters [pin_entries $loads] 24 [expr {15 * $dbu}]] \
  BUFx4f_ASAP7_75t_R scan_enable_leaf $enable_net]
set branches [drive_clusters $block [clusters $leaves 16 [expr {60 * $dbu}]] \
  BUFx12f_ASAP7_75t_R scan_enable_branch $enable_net]

# spine
# Grown from the port by the shortest path over hops of at most 80 um between branch
# places, with at most three further repeaters on each repeater's net where the hops
# allow. Longer hops and fuller nets had up to 395 ps at the far repeaters. A branch that
# no such hop reaches takes the shortest hop left, split by relays about every 80 um.
set hop [expr {80 * $dbu}]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port [list port [$port_box xMin] [expr {[$port_box yMin] + $dbu}]]
set nodes [concat [list $port] $branches]
set reached [dict create 0 0]
set parents [dict create]
set children [dict create 0 0]
set open {}
for {set node 1} {$node < [llength $nodes]} {incr node} {
  lappend open $node
}
set long_hops 0
while {[llength $open]} {
  set best ""
  set crowded ""
  set shortest ""
  dict for {from cost} $reached {
    set full [expr {[dict get $children $from] >= 3}]
    foreach to $open {
      set length [distance [lindex $nodes $from] [lindex $nodes $to]]
      set total [expr {$cost + $length}]
      if {$length <= $hop && !$full && ($best eq "" || $total < [lindex $best 2])} {
        set best [list $from $to $total]
      }
      if {$length <= $hop && ($crowded eq "" || $total < [lindex $crowded 2])} {
        set crowded [list $from $to $total]
      }
      if {$shortest eq "" || $length < [lindex $shortest 3]} {
        set shortest [list $from $to $total $length]
      }
    }
  }
  if {$best eq ""} {
    set best $crowded
  }
  if {$best eq ""} {
    set best $shortest
    incr long_hops
  }
  lassign $best from to total
  dict set reached $to $total
  dict set parents $to $from
  dict set children $to 0
  dict incr children $from
  set open [lsearch -all -inline -not -exact $open $to]
}

# The port drives one strong buffer at its pin, and each spine repeater stands at its
# branch and drives it and the next repeaters.
lassign $port name port_x port_y
set root [place_buffer $block BUFx16f_ASAP7_75t_R scan_enable_root $port_x $port_y]
[$root findITerm A] connect $enable_net
set spine_nets [dict create 0 [odb::dbNet_create $block scan_enable_root_net]]
[$root findITerm Y] connect [dict get $spine_nets 0]
set depth [dict create 0 0]
for {set node 1} {$node < [llength $nodes]} {incr node} {
  lassign [lindex $nodes $node] pin x y
  set repeater [place_buffer $block BUFx12f_ASAP7_75t_R scan_enable_spine_$node $x $y]
  set net [odb::dbNet_create $block scan_enable_spine_net_$node]
  [$repeater findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  dict set spine_nets $node $net
}

# A point along the hop, x first, or the leaf place nearest it when a macro covers it
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]

proc relay_place {from to fraction leaves macros} {
  lassign $from name x1 y1
  lassign $to name x2 y2
  set along [expr {round($fraction * (abs($x2 - $x1) + abs($y2 - $y1)))}]
  if {$along <= abs($x2 - $x1)} {
    set point [list {} [expr {$x1 + ($x2 > $x1 ? $along : -$along)}] $y1]
  } else {
    set rest [expr {$along - abs($x2 - $x1)}]
    set point [list {} $x2 [expr {$y1 + ($y2 > $y1 ? $rest : -$rest)}]]
  }
  lassign $point name x y
  set covered 0
  foreach box $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    return [list $x $y]
  }
  set best ""
  foreach leaf $leaves {
    if {$best eq "" || [distance $leaf $point] < [distance $best $point]} {
      set best $leaf
    }
  }
  return [lrange $best 1 2]
}

set relays 0
for {set node 1} {$node < [llength $nodes]} {incr node} {
  set parent [dict get $parents $node]
  set source [dict get $spine_nets $parent]
  set length [distance [lindex $nodes $parent] [lindex $nodes $node]]
  set pieces [expr {($length + $hop - 1) / $hop}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    lassign [relay_place [lindex $nodes $parent] [lindex $nodes $node] [expr {double($piece) / $pieces}] $leaves $macros] x y
    set relay [place_buffer $block BUFx12f_ASAP7_75t_R scan_enable_relay_$relays $x $y]
    [$relay findITerm A] connect $source
    set source [odb::dbNet_create $block scan_enable_relay_net_$relays]
    [$relay findITerm Y] connect $source
    incr relays
  }
  [[$block findInst scan_enable_spine_$node] findITerm A] connect $source
  set level 1
  for {set up $parent} {$up != 0} {set up [dict get $parents $up]} {
    incr level
  }
  dict set depth $node $level
}

utl::info FLW 925 "scan_en tree: $placer_buffers placement buffers taken out, [llength $loads] pins under [llength $leaves] leaf and [llength $branches] branch buffers, a spine [tcl::mathfunc::max {*}[dict values $depth]] repeaters deep, $long_hops hops over [expr {$hop / $dbu}] um with $relays relays."

# scan_in wires
# The RTL wires each scan_in port straight to its slice's pin, up to 690 um away. Neither
# port buffering nor repair takes up a net between a port and a block pin, which left
# 3.6 ns of slew and -813 ps at u_slice_1/scan_in[1], so each wire gets repeaters here,
# one every 80 um along the shortest path over a 10 um grid that keeps off the macros and
# their row halos (6 um across x, 2 um across y).
set step [expr {10 * $dbu}]
set die [$block getDieArea]
set columns [expr {[$die dx] / $step}]
set rows [expr {[$die dy] / $step}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - 6 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
      [expr {[$box xMax] + 6 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
  }
}
set origin [list [$die xMin] [$die yMin]]
proc grid_point {origin step key} {
  lassign $origin x0 y0
  lassign [split $key ,] column row
  return [list [expr {$x0 + $column * $step + $step / 2}] [expr {$y0 + $row * $step + $step / 2}]]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lassign [grid_point $origin $step $column,$row] x y
    set free($column,$row) 1
    foreach box $blocked {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set free($column,$row) 0
        break
      }
    }
  }
}

proc nearest_free {free_keys origin step x y} {
  set best ""
  foreach key $free_keys {
    lassign [grid_point $origin $step $key] grid_x grid_y
    set length [expr {abs($grid_x - $x) + abs($grid_y - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $key
      set best_length $length
    }
  }
  return $best
}

# breadth-first over free grid points, as a list of keys
proc grid_path {free_name from to} {
  upvar 1 $free_name free
  set previous($from) ""
  set queue [list $from]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq $to} {
      break
    }
    lassign [split $current ,] column row
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {[info exists free($key)] && $free($key) && ![info exists previous($key)]} {
        set previous($key) $current
        lappend queue $key
      }
    }
  }
  if {![info exists previous($to)]} {
    return {}
  }
  set path {}
  for {set key $to} {$key ne ""} {set key $previous($key)} {
    set path [linsert $path 0 $key]
  }
  return $path
}

set free_keys [lmap key [array names free] {expr {$free($key) ? $key : [continue]}}]
set wire_repeaters 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set slice_net [$port getNet]
  set slice_pin ""
  foreach iterm [lindex [strip_buffers $slice_net] 0] {
    if {[[$iterm getInst] isBlock]} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    utl::error FLW 927 "scan_in\[$chain\] reaches no slice pin."
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  lassign [$slice_pin getAvgXY] found pin_x pin_y
  set path [grid_path free [nearest_free $free_keys $origin $step [$box xMin] [$box yMin]] \
    [nearest_free $free_keys $origin $step $pin_x $pin_y]]
  if {![llength $path]} {
    utl::error FLW 929 "No path off the macros from scan_in\[$chain\] to its slice pin."
  }

  # the port's net, a repeater every eighth grid point, then the slice pin
  set places {}
  for {set index 8} {$index < [llength $path]} {incr index 8} {
    lappend places [grid_point $origin $step [lindex $path $index]]
  }
  set net $slice_net
  set index 0
  foreach place $places {
    set repeater [place_buffer $block BUFx12f_ASAP7_75t_R "scan_in_repeater_${chain}_$index" {*}$place]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_wire_${chain}_$index"]
    [$repeater findITerm Y] connect $net
    incr index
  }
  if {[llength $places]} {
    $slice_pin disconnect
    $slice_pin connect $net
  }
  incr wire_repeaters [llength $places]
}
utl::info FLW 928 "$wire_repeaters repeaters on the scan_in wires to the slices."
