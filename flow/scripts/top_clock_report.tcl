# Clock arrivals of the top by group, on the parasitics estimated last
# Read after the top's global route (POST_GLOBAL_ROUTE_TCL), so that the tree is judged on
# global-route parasitics at SS and FF against the specification's clock budget before
# any detailed route. For each slice: its clock pin, and its sinks as the pin plus the
# slice views' mean insertion at that corner. For each top SRAM: its clock pin. For the
# top's registers: each group under its head or gate branch, and all of them, with min,
# mean, max and spread. A group's head is the first clock_head_, clock_gate_branch or
# clock_branch_ buffer upstream of the register. Written to the log and to
# REPORTS_DIR/clock_groups.rpt. An error in the report is printed and does not stop the
# stage, which then writes its database as usual.
source flow/scripts/top_clock_groups.tcl

proc top_clock_report {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set corners {slow fast}
  set lines {}

  # slices and SRAMs
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "pack_slice"} {
      set pin [$inst getName]/core_clk
    } elseif {[string match fakeram* $master]} {
      set pin [$inst getName]/clk
    } else {
      continue
    }
    set text [format "%-48s" $pin]
    foreach corner $corners {
      set value [clock_pin_arrival $pin $corner]
      append text [format "  %s %7.1f" $corner $value]
      if {$master eq "pack_slice"} {
        append text [format " (sinks %7.1f)" [expr {$value + [slice_insertion $corner]}]]
      }
    }
    lappend lines $text
  }

  # the top's registers by head
  set groups [clock_group_arrivals $corners]
  dict set groups "all top registers" [dict create slow {} fast {}]
  dict for {head values} $groups {
    if {$head eq "all top registers"} continue
    foreach corner $corners {
      dict set groups "all top registers" $corner \
        [concat [dict get [dict get $groups "all top registers"] $corner] [dict get $values $corner]]
    }
  }
  dict for {head values} $groups {
    set text [format "%-48s" $head]
    foreach corner $corners {
      set list [dict get $values $corner]
      set min [tcl::mathfunc::min {*}$list]
      set max [tcl::mathfunc::max {*}$list]
      append text [format "  %s n %5d min %7.1f mean %7.1f max %7.1f spread %6.1f" $corner \
        [llength $list] $min [clock_mean $list] $max [expr {$max - $min}]]
    }
    lappend lines $text
  }
  set report [open $::env(REPORTS_DIR)/clock_groups.rpt w]
  foreach line $lines {
    puts "clock_groups: $line"
    puts $report $line
  }
  close $report
}
if {[catch top_clock_report message]} {
  puts "clock_groups: ERROR, no report: $message"
}
