# Clock arrivals of the top's registers by group, on the parasitics estimated last
source /opt/signoff/sdc.tcl

# A group's head is the first clock_head_, clock_gate_branch or clock_branch_ buffer
# upstream of the register, or "other".
proc clock_head_of {iterm} {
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
      return $name
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  return other
}

# head -> corner -> arrivals in ps, for every register clock pin of core_clk
proc clock_group_arrivals {corners} {
  sta::worst_slack_cmd max
  set groups [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set head [clock_head_of [sta::sta_to_db_pin $pin]]
    foreach corner $corners {
      set values {}
      if {[dict exists $groups $head $corner]} {
        set values [dict get $groups $head $corner]
      }
      lappend values [expr {[dict get $times $corner] * 1e12}]
      dict set groups $head $corner $values
    }
  }
  return $groups
}

# arrival at one pin in ps, by corner
proc clock_pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# mean of a list
proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}

# each slice's sinks: its pin plus the slice views' mean insertion at that corner
proc slice_insertion {corner} {
  set file [open $::env(SLICE_VIEWS)/clock_latency_$corner.txt]
  set value [string trim [read $file]]
  close $file
  return $value
}
