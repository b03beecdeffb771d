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
source /opt/signoff/sdc.tcl

proc top_clock_report {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set corners {slow fast}
  set lines {}
  set views $::env(SLICE_VIEWS)
  foreach corner $corners {
    set file [open $views/clock_latency_$corner.txt]
    set inside($corner) [string trim [read $file]]
    close $file
  }
  # slices and SRAMs
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "pack_slice"} {
      set pin [get_pins [$inst getName]/core_clk]
    } elseif {[string match fakeram* $master]} {
      set pin [get_pins [$inst getName]/clk]
    } else {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set text [format "%-48s" [get_full_name $pin]]
    foreach corner $corners {
      set value [expr {[dict get $times core_clk $corner] * 1e12}]
      append text [format "  %s %7.1f" $corner $value]
      if {$master eq "pack_slice"} {
        append text [format " (sinks %7.1f)" [expr {$value + $inside($corner)}]]
      }
    }
    lappend lines $text
  }
  # the top's registers by head
  set heads [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set head other
    for {set step 0} {$step < 40} {incr step} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} break
      set name [$driver getName]
      if {[regexp {^clock_(head|gate_branch|branch)} $name]} {
        set head $name
        break
      }
      set iterm [$driver findITerm A]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm CLK]
      }
      if {$iterm eq "NULL"} break
    }
    foreach corner $corners {
      dict lappend heads $head $corner [expr {[dict get $times $corner] * 1e12}]
      dict lappend heads "all top registers" $corner [expr {[dict get $times $corner] * 1e12}]
    }
  }
  dict for {head values} $heads {
    set text [format "%-48s" $head]
    foreach corner $corners {
      set list {}
      foreach {name value} $values {
        if {$name eq $corner} {
          lappend list $value
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
      set min [tcl::mathfunc::min {*}$list]
      set max [tcl::mathfunc::max {*}$list]
      append text [format "  %s n %5d min %7.1f mean %7.1f max %7.1f spread %6.1f" $corner \
        [llength $list] $min $mean $max [expr {$max - $min}]]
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
