# Threshold-voltage and hold-buffer shares and utilization of one level's database
set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/results/6_final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/cell_shares.$level.rpt"}]
set slvt_limit 28.0
set hold_limit 10.0
set utilization_limit 58.0
set failures {}
set lines {}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc fail {what} {
  global failures
  lappend failures $what
  note "FAIL $what"
}

proc finish {} {
  global failures lines report_file level
  if {[llength $failures]} {
    note "cell_shares: FAIL $level, [llength $failures] failures"
  } else {
    note "cell_shares: PASS $level"
  }
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file [join $lines "\n"]
  close $file
  exit [expr {[llength $failures] ? 1 : 0}]
}

note "cell_shares $level $database"
if {![file readable $database]} {
  fail "missing $database"
  finish
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName], not $level"
  finish
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Cells are every standard cell that is in the netlist. Taps, fillers, endcaps and other
# physical-only cells are counted in utilization only, and macros (a slice at the top)
# in neither share.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH ENDCAP*}
set counts {SLVT 0 LVT 0 RVT 0 other 0}
set areas {SLVT 0.0 LVT 0.0 RVT 0.0 other 0.0}
set cells 0
set cell_area 0.0
set tap_area 0.0
set filler_area 0.0
set macro_area 0.0
set macros 0
set hold_count 0
set hold_area 0.0
set odd_holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set physical 0
  foreach pattern $physical_types {
    if {[string match $pattern $type]} {
      set physical 1
    }
  }
  if {$physical} {
    if {$type eq "CORE_SPACER"} {
      set filler_area [expr {$filler_area + $area}]
    } else {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    set flavour SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set flavour LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    set flavour RVT
  } else {
    set flavour other
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]

  # repair_timing -hold names every buffer it inserts holdN (a BUF or HB cell), and later
  # sizing keeps the name.
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {[regexp {^(BUF|HB)} $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    } else {
      lappend odd_holds "[$inst getName] ($name)"
    }
  }
}
if {$cells == 0} {
  fail "no standard cells in $database"
  finish
}

# threshold voltage
note ""
note [format "%-6s %8s %8s %11s %8s" flavour cells "share" "area um2" "share"]
foreach flavour {RVT LVT SLVT other} {
  set count [dict get $counts $flavour]
  set area [dict get $areas $flavour]
  note [format "%-6s %8d %7.1f%% %11.1f %7.1f%%" $flavour $count [expr {100.0 * $count / $cells}] $area \
    [expr {100.0 * $area / $cell_area}]]
}
note [format "%-6s %8d %8s %11.1f" all $cells "" $cell_area]
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% of cells, limit %.0f%%" $slvt_share $slvt_limit]
}
if {[dict get $counts other]} {
  fail "[dict get $counts other] cells of no known threshold-voltage flavour"
}

# hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
note ""
note [format "hold buffers: %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area $hold_share]
foreach odd [lrange $odd_holds 0 4] {
  note "  named as a hold buffer but no buffer: $odd"
}
if {[llength $odd_holds] > 5} {
  note "  [expr {[llength $odd_holds] - 5}] more named as hold buffers but no buffers"
}
if {$hold_share >= $hold_limit} {
  fail [format "hold buffers take %.2f%% of cell area, limit under %.0f%%" $hold_share $hold_limit]
}

# utilization
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
note [format "utilization: %.1f%% (cells %.1f, taps %.1f, %d macros %.1f, core %.1f um2; fillers %.1f um2 left out)" \
  $utilization $cell_area $tap_area $macros $macro_area $core_area $filler_area]
if {$utilization > $utilization_limit} {
  fail [format "utilization %.1f%%, limit %.0f%%" $utilization $utilization_limit]
}

finish
