# Flat timing of the top with every slice through its gate netlist, one mode and corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 30}]
set insertion_limit 600.0
set skew_limit 100.0
set failures {}
set lines {}
file mkdir [file dirname $report_file]

proc fail {what} {
  global failures
  lappend failures $what
  note "FAIL $what"
}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures lines report_file mode corner
  if {[llength $failures]} {
    note "flat_timing: FAIL $mode $corner, [llength $failures] failures"
  } else {
    note "flat_timing: PASS $mode $corner"
  }
  set file [open $report_file.new w]
  puts $file [join $lines "\n"]
  close $file
  file rename -force $report_file.new $report_file
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Runs a read command and fails on an error or on any warning it prints, because a warning
# from the readers means lines or objects were dropped.
proc checked_read {label args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -line {^(Warning|Error)} $output]
  if {$status} {
    fail "$label: $message"
    finish
  }
  if {$warnings} {
    foreach line [lrange [regexp -all -inline -line {^(?:Warning|Error).*$} $output] 0 4] {
      note "  $line"
    }
    fail "$label: $warnings warnings"
  }
}

proc require {path} {
  if {![file readable $path]} {
    fail "missing $path"
    finish
  }
  return $path
}

note "flat_timing $mode $corner"
note "top netlist [require $::env(TOP_NETLIST)]"
note "top SPEF [require $::env(TOP_SPEF)]"
note "slice netlist [require $::env(SLICE_NETLIST)]"
note "slice SPEF [require $::env(SLICE_SPEF)]"
note "constraints [require $::env(SDC)]"

# libraries
# The kit's simple-cell libraries warn about timing groups on output ports, which is harmless,
# so library reads are not held to the no-warning rule.
foreach lib $::env(LIBS) {
  if {[catch {read_liberty [require $lib]} message]} {
    fail "liberty $lib: $message"
    finish
  }
}

# netlists
checked_read "top netlist" read_verilog $::env(TOP_NETLIST)
checked_read "slice netlist" read_verilog $::env(SLICE_NETLIST)
checked_read "link" link_design -no_black_boxes barasat_jpe

# parasitics
checked_read "top SPEF" read_spef $::env(TOP_SPEF)
foreach slice $slices {
  checked_read "$slice SPEF" read_spef -path $slice $::env(SLICE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![info exists unannotated] || ![info exists partial]} {
  fail "parasitic annotation report not understood"
  finish
}

# A driver without a load has no wire to annotate: the tree builder's dummy loads and
# unread input ports. Those are counted apart, and the limit applies to the rest.
set loadless 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {![llength $net]} {
    incr loadless
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {!$loads && ![catch {get_full_name $net} net_name]} {
    incr loads [llength [get_ports -quiet -filter "direction == output" $net_name]]
  }
  if {!$loads} {
    incr loadless
  }
}
note "parasitics: $loadless unannotated drivers have no load"
set unannotated [expr {$unannotated - $loadless}]
foreach line [lrange [split [string trim $annotation] "\n"] 0 12] {
  note "  $line"
}
if {$unannotated + $partial > $unannotated_limit} {
  fail "$unannotated unannotated and $partial partially annotated drivers, limit $unannotated_limit"
} else {
  note "parasitics: $unannotated unannotated and $partial partially annotated drivers"
}

# Timing over netlists or parasitics that were not read whole would mislead, so stop here.
if {[llength $failures]} {
  finish
}

# constraints
# The top SDC counts port delays from the mean register arrival, which it measures only
# once the tree is marked as built.
set ::clock_tree_built 1
checked_read "constraints" read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The slices' SRAMs have a typical view only, like the top's, and get the same 10% each
# way as in the slice's own constraints. The top's constraints can't name them, because
# the slice is a Liberty view there.
set slice_srams [get_lib_cells -quiet */fakeram_256x128]
if {![llength $slice_srams]} {
  fail "no fakeram_256x128 library cell to derate"
  finish
}
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay $slice_srams
note "derate: [llength [get_cells -quiet -hierarchical -filter {ref_name == fakeram_256x128}]] slice SRAMs at 0.90 early and 1.10 late"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave
# every gated register of the shift mode unclocked. The case moves from the scan_en port
# to the scan flops' own SE pins, and the gates' test enables are left free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flop_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flop_enables $pin
    }
  }
  set_case_analysis 1 $flop_enables
  note "shift: scan_en held at 1 on [llength $flop_enables] scan flop SE pins, clock gates left free"
}

# slack
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

note ""
note [format "%-8s %10s %12s %10s" check "WNS ps" "TNS ps" "violators"]
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  note [format "%-8s %10s %12s %10d" $check $worst $total $violators]
  if {$worst < 0} {
    fail "$check WNS $worst ps in $mode $corner"
  }
}

# worst paths
foreach {check side} {setup max hold min} {
  note ""
  note "worst $check endpoints"
  sta::redirect_string_begin
  report_checks -path_delay $side -format end -group_path_count 8 -endpoint_path_count 1
  note [sta::redirect_string_end]
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  note [sta::redirect_string_end]
}

# scan links from the register port's bundles
# Their functional hand-offs have no hold check, so the chain links that leave these flops
# are listed here to show that they keep theirs.
if {$mode eq "shift"} {
  set bundles [get_cells {u_csr_port.req_we* u_csr_port.req_addr* u_csr_port.req_wdata* u_csr_regs.rsp_rdata* u_csr_regs.rsp_err*}]
  set links 0
  set worst ""
  note ""
  note "scan links from the register port's bundles, hold"
  foreach path [find_timing_paths -path_delay min -from $bundles -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match */SI $end]} {
      continue
    }
    incr links
    # A path's slack property is already in the user's unit (ps).
    set slack [format %.1f [get_property $path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    note [format "  %-48s %-48s %8s" [get_full_name [get_property $path startpoint]] $end $slack]
  }
  if {!$links} {
    fail "no scan link found from the register port's bundles"
  } else {
    note "scan links from the register port's bundles: $links, worst hold slack $worst ps"
  }
}

# clock arrival at every sink
# A sink is a flop or SRAM clock pin of either level. Each arrival is midway between the
# early and the late one, so the 5% derates do not count as skew.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

set sinks_file [open [file rootname $report_file].sinks w]
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set times [arrival $pin]
  set master [[[$pin instance] cell] name]
  if {![llength $clocks] || $times eq ""} {
    incr unclocked
    puts $sinks_file "unclocked [get_full_name $pin] $master"
    if {$unclocked <= 5} {
      note "  no clock arrival at [get_full_name $pin] ($master)"
    }
    continue
  }
  foreach clock $clocks {
    set clock_name [get_name $clock]
    dict lappend arrivals $clock_name [lindex $times 2]
    puts $sinks_file [format "sink %s %s %s %.2f %.2f %.2f" $clock_name [get_full_name $pin] $master {*}$times]
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins have no clock arrival"
}

# OpenSTA gives no arrival at a hierarchical pin, so the slice's clock pin is read at the
# first cells inside it, which sit at the pin.
foreach slice $slices {
  set first {}
  foreach pin [get_pins -of_objects [get_nets $slice/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set times [arrival $pin]
      if {$times ne "" && ($first eq "" || [lindex $times 2] < [lindex $first 2])} {
        set first $times
      }
    }
  }
  if {$first eq ""} {
    fail "no clock arrival at $slice/core_clk"
  } else {
    puts $sinks_file [format "pin core_clk %s/core_clk %s %.2f %.2f %.2f" $slice pack_slice {*}$first]
  }
}
close $sinks_file

note ""
note [format "%-8s %7s %9s %9s %9s %9s" clock sinks "min ps" "max ps" "mean ps" "skew ps"]
dict for {clock values} $arrivals {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] $low $high $mean [expr {$high - $low}]]
  if {$clock eq "core_clk"} {
    if {$high > $insertion_limit} {
      fail [format "core_clk insertion %.1f ps over %.0f ps" $high $insertion_limit]
    }
    if {$high - $low > $skew_limit} {
      fail [format "core_clk skew %.1f ps over %.0f ps" [expr {$high - $low}] $skew_limit]
    }
  }
}
if {![dict exists $arrivals core_clk]} {
  fail "core_clk reaches no sink"
}
note ""
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
note [sta::redirect_string_end]

finish
