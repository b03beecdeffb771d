# Scan chain stitching by location
# The scan flops are split into SCAN_CHAINS regions of equal count by alternate cuts in x
# and y, and each region is chained from flop to nearest flop. Each synchronizer's second
# stage follows its first stage, so no chain ends on a first stage and no first stage
# feeds a foreign flop. At the top, chain 2s+k leaves chain k of slice s and runs on
# through the top's own flops to the scan_en gate that the RTL puts before scan_out[2s+k].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# Splits {inst x y} entries into equal parts, cutting across the longer spread.
proc bisect {entries parts} {
  if {$parts == 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
                 [bisect [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# Orders one region from its westernmost-southern flop (or from the flop nearest a given
# point), always to the nearest flop left, searching outward over a grid of 5 um bins.
proc nearest_order {entries {start ""}} {
  upvar dbu dbu
  set bin [expr {5 * $dbu}]
  set grid {}
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend grid "[expr {$x / $bin}],[expr {$y / $bin}]" $entry
  }
  if {$start eq ""} {
    set current [lindex [lsort -integer -index 1 [lsort -integer -index 2 $entries]] 0]
  } else {
    set current [nearest_entry $entries {*}$start]
  }
  set order {}
  set left [llength $entries]
  while {1} {
    lassign $current inst x y
    lappend order $inst
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    set members [dict get $grid $key]
    set members [lreplace $members [lsearch -exact $members $current] [lsearch -exact $members $current]]
    if {[llength $members]} {
      dict set grid $key $members
    } else {
      dict unset grid $key
    }
    incr left -1
    if {$left == 0} {
      break
    }
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || $best_distance > ($ring - 1) * $bin} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
          if {![dict exists $grid "$i,$j"]} {
            continue
          }
          foreach entry [dict get $grid "$i,$j"] {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $entry
              set best_distance $distance
            }
          }
        }
      }
    }
    set current $best
  }
  return $order
}

proc nearest_entry {entries x y} {
  set best ""
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

# Region for each chain, with the least total cost, by a bounded search over the
# assignments. Costs hold one row for each chain. Returns {cost regions}, or nothing when
# no assignment beats the bound.
proc cheapest_assignment {costs {taken {}} {spent 0} {bound ""}} {
  if {[llength $taken] == [llength $costs]} {
    return [list $spent $taken]
  }
  set row [lindex $costs [llength $taken]]
  set choices {}
  for {set region 0} {$region < [llength $row]} {incr region} {
    if {$region ni $taken} {
      lappend choices [list [lindex $row $region] $region]
    }
  }
  set best {}
  foreach choice [lsort -integer -index 0 $choices] {
    lassign $choice cost region
    if {$bound ne "" && $spent + $cost >= $bound} {
      break
    }
    set found [cheapest_assignment $costs [concat $taken $region] [expr {$spent + $cost}] $bound]
    if {[llength $found]} {
      set best $found
      set bound [lindex $found 0]
    }
  }
  return $best
}

set regions [bisect $flops $chain_count]
if {[info exists ::env(SCAN_SLICE_CHAINS)]} {
  # Chain 2s+k starts at the scan_out[k] pin of slice s, so each chain takes the region
  # that keeps the wires from the slice pins to their regions shortest in total, and
  # starts at the region's flop nearest the pin.
  set slice_pins {}
  set costs {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice [$block findInst "u_slice_[expr {$chain / $::env(SCAN_SLICE_CHAINS)}]"]
    lassign [[$slice findITerm "scan_out\[[expr {$chain % $::env(SCAN_SLICE_CHAINS)}]\]"] getAvgXY] found x y
    lappend slice_pins [list $x $y]
    lappend costs [lmap region $regions {
      set entry [nearest_entry $region $x $y]
      expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}
    }]
  }
  lassign [cheapest_assignment $costs] total assignment
  set chains [lmap region $assignment pin $slice_pins {
    nearest_order [lindex $regions $region] $pin
  }]
  utl::info FLW 926 "Chain regions [join $assignment {, }], [format %.1f [expr {double($total) / $dbu}]] um in all from the slice pins to their first flops."
} else {
  set chains [lmap region $regions {nearest_order $region}]
}

# Follows a net through up to depth combinational cells to the flops whose D it drives.
proc data_loads {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {$depth > 0 && ![string match SDFH* $master] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[data_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

# synchronizer pairs: the second stage moves right behind its first stage
set pattern $::env(SCAN_SYNC_FIRST_STAGE)
set pairs 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains $chain] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set prefix [regsub {\.meta[^.]*$} [$inst getName] {}]
    set second ""
    foreach load [data_loads [[$inst findITerm QN] getNet] 2] {
      if {[string first "$prefix." [$load getName]] == 0 && $load ne $inst} {
        set second $load
        break
      }
    }
    if {$second eq ""} {
      utl::error FLW 920 "Synchronizer first stage [$inst getName] drives no second stage."
    }
    set chains [lmap order $chains {lsearch -all -inline -not -exact $order $second}]
    set order [lindex $chains $chain]
    lset chains $chain [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    incr pairs
  }
}

# The net that really reaches a port's pin, past an input buffer.
proc port_input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Moves a load off its tie cell (through output buffers) onto a chain net.
proc drive_from_chain {block load net} {
  while {1} {
    set old [$load getNet]
    if {$old eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set load [$inst findITerm A]
      continue
    }
    $load disconnect
    if {[string match TIE* $master] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
    break
  }
  $load connect $net
}

# The flow buffers output ports before placement, when scan_out is still tied, and a tie
# gets no buffer. A port that no buffer drives gets one here, beside its driver.
proc buffer_output_port {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set index [string map {\[ _ \] ""} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] ${index}_port_buffer]
  # at the driving pin (a block's pin sits on its edge), else at the port
  set found 0
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
  }
  if {!$found} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $port disconnect
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${index}_port]
  [$buffer findITerm Y] connect $out
  $port connect $out
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {[info exists ::env(SCAN_SLICE_CHAINS)]} {
    # The slice pin leaves its RTL net to the scan_en gate for a net of its own.
    set slice [$block findInst "u_slice_[expr {$chain / $::env(SCAN_SLICE_CHAINS)}]"]
    set inner [expr {$chain % $::env(SCAN_SLICE_CHAINS)}]
    set out [$slice findITerm "scan_out\[$inner\]"]
    set gated [$out getNet]
    if {$gated eq "NULL"} {
      utl::error FLW 922 "[$slice getName] scan_out\[$inner\] drives no scan_en gate."
    }
    $out disconnect
    set previous [odb::dbNet_create $block "scan_link_$chain"]
    $out connect $previous
  } else {
    set previous [port_input_net $block "scan_in\[$chain\]"]
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[info exists ::env(SCAN_SLICE_CHAINS)]} {
    # The last flop takes the slice pin's place on the gate's input.
    foreach iterm [$gated getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    odb::dbNet_destroy $gated
    puts $report "chain $chain: [$slice getName] chain $inner, then [llength $flops] flops, gated by scan_en"
  } else {
    # The chain's last flop holds data that no reset clears, so scan_out is gated with
    # scan_en and reads 0 in functional mode, as the RTL's tie does.
    set last [lindex $flops end]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_input_net $block scan_en]
    set previous [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $previous
    drive_from_chain $block [$block findBTerm "scan_out\[$chain\]"] $previous
    buffer_output_port $block "scan_out\[$chain\]"
    puts $report "chain $chain: [llength $flops] flops, gated by scan_en"
  }
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report
utl::info FLW 921 "Stitched [llength [concat {*}$chains]] scan flops into $chain_count chains, $pairs synchronizer pairs kept together."
