# Repair ECO on the routed top: the project's ECO (eco.tcl) with the top's own repair rules

# As in the earlier stages (top_clock_finish.tcl), setup is repaired with scan_en at 0,
# since the shift paths run at 100 MHz, and the delay cells serve hold repair only.
source flow/scripts/hold_buffers.tcl

rename repair_timing repair_timing_bare
proc repair_timing {args} {
  if {"-setup" in $args} {
    set_dont_use [get_lib_cells */HB*]
    set_case_analysis 0 [get_ports scan_en]
    remove_hold_buffers_on_setup_paths
    # Buffer removal joins two nets into one that has no parasitics until it is routed,
    # so setup repair cannot see what a removal costs (by reasoning; run 51's setup repair
    # removed none).
    if {"-skip_buffer_removal" ni $args} {
      lappend args -skip_buffer_removal
    }
    uplevel 1 [list repair_timing_bare {*}$args]
    size_new_buffers
    unset_case_analysis [get_ports scan_en]
  } else {
    unset_dont_use [get_lib_cells */HB*]
    uplevel 1 [list repair_timing_bare {*}$args]
    set at [lsearch -exact $args -hold_margin]
    mend_hold [expr {$at >= 0 ? [lindex $args [expr {$at + 1}]] : 0}]
  }
}
rename repair_design repair_design_bare
proc repair_design {args} {
  set_dont_use [get_lib_cells */HB*]
  uplevel 1 [list repair_design_bare {*}$args]
  size_new_buffers
}

# New buffers sized to their wires
# The ECO times on extracted parasitics, and a net that repair makes has none until it
# is routed. Run 51's electrical repair split a crossing wire with a BUFx2 at its driver
# end, which then drove 185 um (80 fF extracted) at 1.6 ns of slew. Mixing placement
# estimates with the extracted parasitics, so that new nets are estimated, crashed setup
# repair (trial on run 51). So each buffer that the repair added is sized afterwards by
# the span of the pins on its output net: BUFx6f over 40 um, BUFx12f over 100 um, and
# never down.
proc size_new_buffers {} {
  upvar #0 before before
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sized 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_} $master found strength]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set target ""
    if {$span > 100.0 && $strength < 12} {
      set target BUFx12f_ASAP7_75t_R
    } elseif {$span > 40.0 && $strength < 6} {
      set target BUFx6f_ASAP7_75t_R
    }
    if {$target ne ""} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$target] 0]
      incr sized
    }
  }
  puts "eco: $sized new buffers sized up to their wires"
}

source flow/scripts/eco.tcl
