# Read-back of one level's hand-off netlist, SPEF, Liberty and mode SDC in a fresh sta session
set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set report_file $::env(REPORT)
set corners {slow typical fast}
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
  global failures lines report_file level mode
  if {[llength $failures]} {
    note "check_mode_sdc: FAIL $level $mode, [llength $failures] failures"
  } else {
    note "check_mode_sdc: PASS $level $mode"
  }
  set file [open $report_file w]
  puts $file [join $lines "\n"]
  close $file
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty $path"
    finish
  }
  return $path
}

# Runs a read command and fails on an error or a warning, since a warning from the
# readers means that lines or objects were dropped.
proc checked_read {label args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set output [sta::redirect_string_end]
  if {$status} {
    fail "$label: $message"
    finish
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  foreach line [lrange $warnings 0 4] {
    note "  $line"
  }
  if {[llength $warnings]} {
    fail "$label: [llength $warnings] warnings"
  }
}

note "check_mode_sdc $level $mode"

# libraries
# The kit's libraries warn about timing groups on output ports and the SRAM models are
# read once for all corners, so library reads are not held to the no-warning rule.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    if {[catch {read_liberty -corner $corner [require $lib]} message]} {
      fail "liberty $lib: $message"
      finish
    }
  }
}

# netlist and parasitics
checked_read netlist read_verilog [require $views/$level.v]
checked_read link link_design -no_black_boxes $level
checked_read SPEF read_spef [require $views/$level.spef]
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "parasitic annotation report not understood"
  finish
}
note "parasitics: $unannotated unannotated drivers"

# A self-contained SDC needs nothing but the netlist, so it is read without the
# project's helpers or the tree flag.
set sdc [require $views/$level.$mode.sdc]
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp -line {^\s*source\s} $sdc_text]} {
  fail "$sdc sources another file"
}
checked_read SDC read_sdc $sdc

# The slack of every corner must match the source constraints' slack to 0.01 ps.
set expected {}
set slack_file [open [require $::env(SLACK)]]
foreach line [split [string trim [read $slack_file]] "\n"] {
  lassign $line corner side slack
  dict set expected $corner,$side $slack
}
close $slack_file

note [format "%-8s %-5s %12s %12s" corner check "source ps" "hand-off ps"]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set slack [format %.2f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
    if {![dict exists $expected $corner,$side]} {
      fail "no source slack for $corner $check"
      continue
    }
    set source [dict get $expected $corner,$side]
    note [format "%-8s %-5s %12s %12s" $corner $check $source $slack]
    if {$slack ne $source} {
      fail "$corner $check slack $slack ps against $source ps from the source constraints"
    }
  }
}

finish
