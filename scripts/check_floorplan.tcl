# Holds a placed level and its flow settings to the floorplan and scan targets
# LEVEL=pack_slice|barasat_jpe [DATABASE=x.odb] [CONFIG=x.mk] openroad -no_init -exit scripts/check_floorplan.tcl
set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/results/3_place.odb"}]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/$level/config.mk"}]
set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  puts "FAIL $what"
}

proc pass {what} {
  puts "ok   $what"
}

# flow settings
# The level's config.mk and the stage files that it includes
set settings {}
proc read_settings {path} {
  global settings
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    } elseif {[regexp {^include\s+(\S+)$} $line -> included]} {
      read_settings $included
    }
  }
}
read_settings $config

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

set top_layer [expr {$level eq "pack_slice" ? "M5" : "M7"}]
# keep-out halos (x, y): the top keeps rows out of the channel between the slice columns
# and leaves rows in the channel between the slice rows, for the clock's repeaters
set halo_x [expr {$level eq "pack_slice" ? 2.0 : 6.0}]
set halo_y 2.0
set chain_count [expr {$level eq "pack_slice" ? 2 : 8}]
set reset_pattern {*_reset.sync*}
set die_wanted [expr {$level eq "pack_slice" ? "0 0 196.614 151.740" : "0 0 593.514 457.110"}]
foreach {name wanted} [list MAX_ROUTING_LAYER $top_layer DIE_AREA $die_wanted \
    MACRO_ROWS_HALO_X $halo_x MACRO_ROWS_HALO_Y $halo_y SCAN_CHAINS $chain_count] {
  set value [setting $name]
  if {$value eq "" || ([string is double $wanted] ? $value != $wanted : $value ne $wanted)} {
    fail "setting $name is '$value', expected $wanted"
  } else {
    pass "setting $name = $value"
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

# outline and utilization
set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
if {abs($ratio - 1.3) > 0.02} {
  fail [format "core %.1f x %.1f um has width/height %.3f, expected 1.3" $width $height $ratio]
} else {
  pass [format "core %.1f x %.1f um, width/height %.3f" $width $height $ratio]
}
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$utilization < 50.0 || $utilization > 58.0} {
  fail [format "utilization %.1f%%, expected 52%% at the floorplan and at most 58%% placed" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# keep-outs: no cell within the halo of a macro
set halo_x_dbu [expr {int($halo_x * $dbu)}]
set halo_y_dbu [expr {int($halo_y * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo_x_dbu}]
  set y1 [expr {[$box yMin] - $halo_y_dbu}]
  set x2 [expr {[$box xMax] + $halo_x_dbu}]
  set y2 [expr {[$box yMax] + $halo_y_dbu}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within the $halo_x x $halo_y um halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within the $halo_x x $halo_y um halo of a macro"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells within the keep-outs"
}

# pin sides
proc side {bterm} {
  upvar #0 die die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

if {$level eq "pack_slice"} {
  set sides {bc_* west mrg_* west cfg_* west core_clk west rst west scan_* west snd_* east ret_* east}
} else {
  set sides {in_* west core_clk west core_rst_n west snd* east ret* east out_* south csr_* south
             reg_clk south reg_rst_n south scan_* south}
}
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    incr wrong
    continue
  }
  set found [side $bterm]
  set expected ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$found ne $expected} {
    fail "port $name is on the $found edge, expected $expected"
    incr wrong
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
        fail "port $name has a pin on $layer, above $top_layer"
        incr wrong
      }
    }
  }
}
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_height [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]
if {abs($clock_height - ([$die yMin] + [$die yMax]) / 2.0) > 0.05 * [$die dy]} {
  fail "core_clk is not at mid-height of the west edge"
  incr wrong
}
if {$wrong == 0} {
  pass "every port on its edge and layer, core_clk at mid-height"
}

# supply layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$level eq "pack_slice" && [[$box getTechLayer] getRoutingLevel] > 5} {
        fail "supply [$net getName] has straps on $layer, above M5"
        break
      }
    }
  }
}

# macro placement and orientation
if {$level eq "pack_slice"} {
  set row {}
  foreach macro $macros {
    lappend row [list [[$macro getBBox] xMin] $macro]
  }
  set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
  set names [lmap macro $row {string map {\\ {}} [$macro getName]}]
  set roles [lmap name $names {expr {[regexp {^u_send_buffer\..*u_low} $name] ? "send_low" :
                                     [regexp {^u_send_buffer\..*u_high} $name] ? "send_high" : "reorder"}}]
  if {$roles ne {send_low send_low send_high send_high reorder reorder}} {
    fail "SRAM order west to east is $roles"
  }
  set orients [lmap macro $row {$macro getOrient}]
  if {$orients ne {MY R0 MY R0 MY R0}} {
    fail "SRAM orientations west to east are $orients, expected pairs of MY and R0"
  }
  set tops [lsort -unique [lmap macro $row {[$macro getBBox] yMax}]]
  if {[llength $tops] != 1 || [$core yMax] - [lindex $tops 0] > [expr {int(0.3 * $dbu)}]} {
    fail "SRAMs do not stand in one row along the north edge"
  }
  foreach {west east} $row {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 20.0 || $channel > 25.0} {
      fail [format "channel between [$west getName] and [$east getName] is %.1f um, expected about 23" $channel]
    }
  }
  if {$roles eq {send_low send_low send_high send_high reorder reorder} && $orients eq {MY R0 MY R0 MY R0}} {
    pass "six SRAMs along the north edge as three facing pairs, send halves then reorder buffer"
  }
} else {
  set slices {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "pack_slice"} {
      dict set slices [$macro getName] $macro
    } elseif {[$macro getOrient] ne "MY"} {
      fail "[$macro getName] is [$macro getOrient], expected MY so that its pins face east"
    }
  }
  set block_east [tcl::mathfunc::max {*}[lmap macro [dict values $slices] {[$macro getBBox] xMax}]]
  set strip [um [expr {[$core xMax] - $block_east}]]
  # The plan's 15 um strip overflowed global routing (run 14) and was widened to 40 um.
  # The outer slices are mirrored against their inner neighbours, so that the four pin
  # bands do not share rows (run 17's overflow across the inner slices' west edge).
  if {abs($strip - 40.0) > 0.5} {
    fail [format "strip between the slice block and the east edge is %.1f um, expected 40" $strip]
  }
  foreach {name orient} {u_slice_0 R0 u_slice_1 MX u_slice_2 MX u_slice_3 R0} {
    if {![dict exists $slices $name] || [[dict get $slices $name] getOrient] ne $orient} {
      fail "$name is not placed $orient"
    }
  }
  foreach {one other way} {u_slice_0 u_slice_1 x u_slice_2 u_slice_3 x u_slice_2 u_slice_0 y u_slice_3 u_slice_1 y} {
    set a [[dict get $slices $one] getBBox]
    set b [[dict get $slices $other] getBBox]
    set gap [um [expr {$way eq "x" ? [$b xMin] - [$a xMax] : [$b yMin] - [$a yMax]}]]
    if {abs($gap - 12.0) > 0.5} {
      fail [format "channel between $one and $other is %.1f um, expected 12" $gap]
    }
  }
  pass "slice block and SRAM cluster checked"
}

# The flops whose D a net drives, through up to depth gates
proc chain_loads {net depth} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend names [$inst getName]
    } elseif {$depth > 0 && ![string match SDFH* $master] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend names {*}[chain_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $names
}

# scan chains
# Each chain is traced from its scan input through SI and QN (and any buffers that repair
# put in between, up to 40 cells deep, and the scan_en gate at a slice's or the top's end)
# to its scan output.
proc chain_step {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "pack_slice"
        && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set gate [string match scan_out_gate* [[$iterm getInst] getName]]
      if {[$iterm isInputSignal] && ([regexp {^(BUF|HB)} $master] || $gate)} {
        set found [chain_step [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
      # At the top the scan_en gate on a scan output comes from the RTL, with a
      # synthesized name; an AND gate is followed only when it leads to a scan output.
      if {[$iterm isInputSignal] && [string match AND2* $master]} {
        set found [chain_step [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne "" && [string match *dbBTerm $found]} {
          return $found
        }
      }
    }
  }
  return ""
}

set on_chain {}
set lengths {}
set pattern [setting SCAN_SYNC_FIRST_STAGE]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous ""
  set ended 0
  while {$net ne "NULL"} {
    set step [chain_step $net 40]
    if {$step eq ""} {
      break
    }
    if {[string match *dbBTerm $step]} {
      set ended [expr {[$step getName] eq "scan_out\[$chain\]"}]
      break
    }
    set inst [$step getInst]
    if {[[$inst getMaster] getName] eq "pack_slice"} {
      regexp {\[(\d+)\]} [[$step getMTerm] getName] -> inner
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      set previous ""
      continue
    }
    if {[dict exists $on_chain [$inst getName]]} {
      break
    }
    if {$previous ne "" && $pattern ne "" && [string match $pattern [$previous getName]]} {
      if {[lsearch -exact [chain_loads [[$previous findITerm QN] getNet] 12] [$inst getName]] < 0} {
        fail "synchronizer first stage [$previous getName] is followed by [$inst getName], not its second stage"
      }
    }
    incr length
    dict set on_chain [$inst getName] $chain
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain breaks after $length flops and does not reach scan_out\[$chain\]"
  }
  if {$previous ne "" && $pattern ne "" && [string match $pattern [$previous getName]]} {
    fail "chain $chain ends on synchronizer first stage [$previous getName]"
  }
  lappend lengths $length
}
set flops 0
set missing 0
set asynchronous {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  } elseif {[string match DFFASR* [[$inst getMaster] getName]]} {
    lappend asynchronous [$inst getName]
  } elseif {[string match *DFF* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is no scan flop ([[$inst getMaster] getName])"
  }
}
if {$missing} {
  fail "$missing of $flops scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "chain lengths $lengths are not balanced"
}
if {$missing == 0 && $flops > 0} {
  pass "$flops scan flops on $chain_count chains of $lengths flops"
}

# Flops with an asynchronous reset have no scan twin. Only the reset synchronizers may have one.
foreach name $asynchronous {
  if {![string match $::reset_pattern $name]} {
    fail "$name has an asynchronous reset and is no scan flop"
  }
}
if {[llength $asynchronous]} {
  pass "[llength $asynchronous] reset synchronizer flops stay off the chains"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $level"
  exit 1
}
puts "check_floorplan: $level passes"
