# Clock arrival by slice, top macro and top flops, from the flat sessions' sink lists
# tclsh scripts/clock_table.tcl CHECKS_DIR [CORNERS]
lassign $argv checks corners
if {$corners eq ""} {
  set corners {slow fast}
}
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set pin_window 15.0
set slice_delay_limit 250.0
set slice_spread_limit 50.0
set insertion_limit 600.0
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

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

set row_format "%-44s %7s %8s %8s %8s %8s %8s %9s"
foreach corner $corners {
  set path [file join $checks flat_timing.func.$corner.sinks]
  if {![file readable $path]} {
    fail "missing $path, so the func $corner flat session has not run"
    continue
  }

  # sink lists
  set groups {}
  set pins {}
  set everything {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line kind clock name master early late arrival
    if {$kind eq "pin"} {
      dict set pins [lindex [split $name /] 0] $arrival
      continue
    }
    if {$kind ne "sink" || $clock ne "core_clk"} {
      continue
    }
    lappend everything $arrival
    set instance [lindex [split $name /] 0]
    if {$instance in $slices} {
      dict lappend groups $instance $arrival
    } elseif {[string match fakeram* $master]} {
      dict lappend groups [string map {\\ {}} [file dirname $name]] $arrival
    } else {
      dict lappend groups "top flops" $arrival
    }
  }
  close $file
  if {![llength $everything]} {
    fail "no core_clk sinks in $path"
    continue
  }

  note ""
  note "core_clk arrival at $corner (ps, midway between early and late)"
  note [format $row_format group sinks pin min max mean spread "pin to mean"]

  # slices
  foreach slice $slices {
    if {![dict exists $pins $slice] || ![dict exists $groups $slice]} {
      fail "$slice has no clock pin arrival or no sinks at $corner"
      continue
    }
    lassign [summary [dict get $groups $slice]] count low high mean spread
    set pin [dict get $pins $slice]
    note [format $row_format $slice $count [format %.1f $pin] [format %.1f $low] [format %.1f $high] \
      [format %.1f $mean] [format %.1f $spread] [format %.1f [expr {$mean - $pin}]]]
    if {$mean - $pin > $slice_delay_limit} {
      fail [format "$slice pin to sinks %.1f ps at $corner, limit %.0f ps" [expr {$mean - $pin}] $slice_delay_limit]
    }
    if {$spread > $slice_spread_limit} {
      fail [format "$slice sink spread %.1f ps at $corner, limit %.0f ps" $spread $slice_spread_limit]
    }
  }

  # top macros and flops
  foreach group [lsort [dict keys $groups]] {
    if {$group in $slices} {
      continue
    }
    lassign [summary [dict get $groups $group]] count low high mean spread
    note [format $row_format $group $count "" [format %.1f $low] [format %.1f $high] [format %.1f $mean] \
      [format %.1f $spread] ""]
  }

  # whole insertion
  lassign [summary $everything] count low high mean spread
  note [format $row_format "all sinks" $count "" [format %.1f $low] [format %.1f $high] [format %.1f $mean] \
    [format %.1f $spread] ""]
  if {$high > $insertion_limit} {
    fail [format "insertion %.1f ps at $corner, limit %.0f ps" $high $insertion_limit]
  }
  if {[dict size $pins] == [llength $slices]} {
    set window [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]
    note [format "slice clock pins within %.1f ps of each other" $window]
    if {$window > $pin_window} {
      fail [format "slice clock pins %.1f ps apart at $corner, limit %.0f ps" $window $pin_window]
    }
  }
}

if {[llength $failures]} {
  note "clock_table: FAIL, [llength $failures] failures"
} else {
  note "clock_table: PASS"
}
set file [open [file join $checks clock_table.rpt] w]
puts $file [join $lines "\n"]
close $file
exit [expr {[llength $failures] ? 1 : 0}]
