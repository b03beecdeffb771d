# Slew, load and fanout on every pin of the top's scan_en tree, placement parasitics, slow corner
# DATABASE=... LIBS=... REPORT=... openroad -no_init -exit scripts/scan_enable_tree.tcl (make scan-enable-tree)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc constraints/barasat_jpe.func.sdc
source flow/scripts/flow_constraints.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
set failures 0
proc note {line} {
  global report
  puts $report $line
  puts $line
}
proc fail {line} {
  global failures
  incr failures
  note "FAIL $line"
}
note "scan_enable_tree: $::env(DATABASE)"

# tree nets, from the port through buffers
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no scan_en port or net"
  set nets {}
} else {
  set nets [list [$port getNet]]
}
set buffers 0
set sinks 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        incr buffers
        continue
      }
    }
    incr sinks
  }
}
if {$sinks == 0} {
  fail "the tree reaches no pin"
}

# figures of each net
set tree_pins [dict create]
set worst_slew {0 none}
set worst_load {0 none}
set widest {0 none}
foreach db_net $nets {
  set net [get_nets [$db_net getName]]
  set load [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
  set fanout 0
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    dict set tree_pins $name 1
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name]
    }
    if {[get_property $pin direction] eq "output"} {
      if {$load > [lindex $worst_load 0]} {
        set worst_load [list $load $name]
      }
    } else {
      incr fanout
    }
  }
  if {$fanout > [lindex $widest 0]} {
    set widest [list $fanout [$db_net getName]]
  }
}
note [format "%d nets, %d buffers, %d pins at the ends" [llength $nets] $buffers $sinks]
note [format "worst slew %.1f ps (%s), largest load %.1f fF (%s), widest fanout %d (%s)" \
  {*}$worst_slew {*}$worst_load {*}$widest]

# limits, as the checks report them
set checks_file [file rootname $::env(REPORT)].violators
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $checks_file
set check ""
set counts [dict create slew 0 capacitance 0 fanout 0]
set file [open $checks_file]
while {[gets $file line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
    continue
  }
  if {[string trim $line] eq "" || [regexp {^(Pin\s|-+$)} $line]} {
    continue
  }
  # The fanout check leaves its slack column empty.
  if {![regexp {^(\S+)\s+\S+\s+\S+(\s+-?[0-9.]+)?\s+\(VIOLATED\)$} $line -> pin] || $check eq ""} {
    fail "unread line in $checks_file: $line"
    continue
  }
  if {[dict exists $tree_pins $pin]} {
    dict incr counts $check
    if {[dict get $counts $check] <= 5} {
      note "over the $check limit: $line"
    }
  }
}
close $file
dict for {check count} $counts {
  if {$count > 0} {
    fail "$count tree pins over the $check limit"
  }
}

if {$failures == 0} {
  note "scan_enable_tree: PASS"
} else {
  note "scan_enable_tree: FAIL ($failures)"
}
close $report
exit [expr {$failures > 0}]
