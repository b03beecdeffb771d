# Scan inputs in the functional mode: only scan-mux inputs behind them, each deselected with scan_en at 0
set report_file $::env(REPORT)
set failures {}
set lines {}
file mkdir [file dirname $report_file]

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
  global failures lines report_file
  if {[llength $failures]} {
    note "check_scan_inputs: FAIL, [llength $failures] failures"
  } else {
    note "check_scan_inputs: PASS"
  }
  set file [open $report_file w]
  puts $file [join $lines "\n"]
  close $file
  exit [expr {[llength $failures] ? 1 : 0}]
}

# netlists and libraries
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
    finish
  }
}
foreach netlist [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    fail "read_verilog $netlist: $message"
    finish
  }
}
if {[catch {link_design barasat_jpe} message]} {
  fail "link_design: $message"
  finish
}

# Only the clock and the scan inputs are constrained, so that every path found starts at a
# scan input.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set scan_inputs [get_ports {scan_in[*]}]
if {[llength $scan_inputs] != 8} {
  fail "[llength $scan_inputs] scan inputs found, 8 expected"
  finish
}
set_input_delay 0 -clock core_clk $scan_inputs

# Without the case, every endpoint behind a scan input is a scan flop's SI pin.
set endpoints {}
foreach path [find_timing_paths -path_delay max -from $scan_inputs -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set endpoints [lsort -unique $endpoints]
note "endpoints behind the scan inputs with scan_en free: [llength $endpoints]"
if {[llength $endpoints] < 8} {
  fail "only [llength $endpoints] endpoints behind the 8 scan inputs"
}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  note "  $endpoint ($cell)"
  if {$name ne "SI" || ![string match SDF* $cell]} {
    fail "$endpoint ($cell) is not a scan flop's SI pin"
  }
}

# With scan_en at 0, as in the functional mode, each of those flops has its SE pin at 0, so
# its scan-mux keeps SI from the state. The cells' timing arcs carry no condition on SE,
# which is why the timer still times these paths and the constraints name them false.
set_case_analysis 0 [get_ports scan_en]
set held 0
foreach endpoint $endpoints {
  set instance [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  set enable [get_pins -quiet $instance/SE]
  if {![llength $enable]} {
    fail "$instance has no SE pin"
    continue
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value eq "0"} {
    incr held
  } else {
    fail "$instance/SE is $value with scan_en at 0"
  }
}
note "SE pins at 0 with scan_en at 0: $held of [llength $endpoints]"
finish
