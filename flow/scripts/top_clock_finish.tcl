# Top clock balance after the tree builder
# The slice sinks (each slice pin plus the slice's insertion from its timing views) and the
# top's register groups are matched to the latest of them. Each round measures at the
# slow corner and adds a chain of small buffers ahead of a slice branch, a group head or
# a clock gate's branch. Each chain is counted at a little more than its buffers take,
# so that none passes the target: the latest sink would then set a new target, and the
# tree crept 120 ps later each round.
# The buffers are SLVT, as the slice's tree and the spines are. With RVT buffers (26 to 40
# ps at SS, half that at FF) the groups near the root, which take up to 13 of them, came
# 130 ps ahead of the east groups at FF while matched at SS (run 39a): a chain's
# delay falls by a factor of 2.0 from SS to FF in RVT and 1.7 in SLVT, and the slice's
# sinks by 1.4.
source /opt/signoff/sdc.tcl
set step_buffer BUFx2_ASAP7_75t_SL
set step_delay 20.0
set_propagated_clock [all_clocks]

# A slice's clock pin is a timing-check pin of its view, where the arrival is read as a
# pin property. The late arrival stands for the slow corner.
proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# count buffers in a chain ahead of a cell's input, placed beside it
proc delay_input {cell_name count step_buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set location [[$block findInst $cell_name] getLocation]
  set x [expr {double([lindex $location 0]) / $dbu - 1}]
  set y [expr {double([lindex $location 1]) / $dbu}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -load_pins [get_pins $cell_name/A] -buffer_cell $step_buffer -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay_net
  }
}

# mean slow arrival at a group's register clock pins
proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

set slice_insertion [string trim [read [open $::env(SLICE_VIEWS)/clock_latency_slow.txt]]]

# registers below each clock gate, through the gate's own tree
proc gated_registers {gate_name} {
  set pins {}
  set nets [list [[[[ord::get_db_block] findInst $gate_name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match *BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
set gate_pins {}
dict for {gate branch} $::clock_gate_branches {
  dict set gate_pins $branch [gated_registers $gate]
}

# The slices (the latest pin plus the slice's insertion) and the top's register groups
# are matched to the latest of them: each early one gets a chain ahead of the slices'
# root buffer or its head. The four slices share one chain, so that they stay matched.
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set sinks {}
  set slice_sinks [lmap slice [dict keys $::clock_branches] {
    expr {[pin_arrival $slice/core_clk] + $slice_insertion}
  }]
  dict set sinks $::clock_slice_root [tcl::mathfunc::max {*}$slice_sinks]
  dict for {side head} $::clock_heads {
    dict set sinks $head [group_mean [dict get $::clock_group_pins $side]]
  }
  dict for {branch pins} $gate_pins {
    dict set sinks $branch [group_mean $pins]
  }
  set target [tcl::mathfunc::max {*}[dict values $sinks]]
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $sinks] 0]
  utl::info FLW 958 [format "Balance round %d: target %.1f ps (slow), set by %s; earliest %.1f ps" \
    $round $target $latest [tcl::mathfunc::min {*}[dict values $sinks]]]
  set moved 0
  dict for {cell arrival} $sinks {
    set count [expr {int(($target - $arrival) / $step_delay)}]
    if {$count > 0} {
      delay_input $cell $count $step_buffer
      set moved 1
    }
  }
  if {!$moved} break
}
dict for {slice branch} $::clock_branches {
  utl::info FLW 951 [format "%s clock pin at %.1f ps, its sinks at %.1f ps (slow)" $slice \
    [pin_arrival $slice/core_clk] [expr {[pin_arrival $slice/core_clk] + $slice_insertion}]]
}
dict for {side head} $::clock_heads {
  utl::info FLW 952 [format "Top registers %s at %.1f ps mean (slow)" $side [dict get $sinks $head]]
}

# delay trunk
# The chip's clock spine expects this block's sinks at about 560 ps, so a chain ahead of
# the root makes up what the branches and trees leave.
set trunk [expr {int((560.0 - $target) / $step_delay + 0.5)}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set root_location [[[ord::get_db_block] findInst $::clock_root] getLocation]
set root_location [list [expr {double([lindex $root_location 0]) / $dbu - 1}] \
  [expr {double([lindex $root_location 1]) / $dbu}]]
for {set i 0} {$i < $trunk} {incr i} {
  insert_buffer -load_pins [get_pins [list $::clock_root/A $::clock_slice_root/A]] -buffer_cell $step_buffer \
    -location $root_location -buffer_name clock_delay -net_name clock_delay_net
}
estimate_parasitics -placement
utl::info FLW 953 [format "Delay trunk of %d buffers, top registers now at %.1f ps mean (slow)" \
  [expr {max($trunk, 0)}] [mean_clock_arrival core_clk slow]]

# SRAM feeds, about 150 ps ahead of the registers
set sram_target [expr {[mean_clock_arrival core_clk slow] - 150}]
for {set round 0} {$round < 4} {incr round} {
  dict for {sram feed} $::sram_feeds {
    set count [expr {int(($sram_target - [pin_arrival $feed/Y]) / $step_delay)}]
    if {$count > 0} {
      delay_input $feed $count $step_buffer
    }
  }
  estimate_parasitics -placement
}
dict for {sram feed} $::sram_feeds {
  utl::info FLW 959 [format "%s clock feed at %.1f ps (target %.1f, slow)" $sram [pin_arrival $feed/Y] $sram_target]
}

# The wires across a slice were kept from placement repair (resize_prepare.tcl). Repair
# after the tree stopped on them (ODB-0372: it disconnects a load of a dont-touch net
# while mending hold at a top register), so they are opened to repair from here on.
set opened 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr opened
  }
}
utl::info FLW 960 "$opened dont-touch nets opened to repair."

# Each SRAM joins its own feed.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry sram net
  [[$block findInst $sram] findITerm clk] connect [$block findNet $net]
}

# Repair against the built tree
# The slice's finishing script (cts_finish.tcl) is not used here: it adds its own port
# buffer and moves clock gates onto the tree, where the top has its own port buffer and
# gate branches. With clock_tree_built set, the SDC counts its port budgets from the
# mean arrival, and scan_en is left free, so repair also times the enable's own paths.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup

# Delay cells serve hold repair only (resize_prepare.tcl).
set_dont_use [get_lib_cells */HB*]

# Electrical repair on the built tree, as the flow's repair after global routing would do
# (skipped at the top, route.mk): 906 pins over their slew limit came through the tree
# stage unrepaired (run 39b).
repair_design

# Setup repair in the functional mode, hold repair in both
# With scan_en free, setup repair timed the shift paths at the functional clock (scan_out[2]
# at -475 ps, run 48). Those paths shift at 100 MHz, so setup is repaired with scan_en at 0.
# Hold does not depend on the period, so hold repair leaves scan_en free and covers the
# scan inputs of the shift mode and the data inputs of the functional mode in one pass.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]

# A hold buffer on a shared fanout net delays its setup-critical loads too (the feature
# table's address behind the scheduler, 152 ps, run 48). A second setup pass may split or
# resize around it and keeps every buffer in place.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup -skip_buffer_removal

# Hold buffers that still stand on failing setup paths become plain buffers
# (hold_buffers.tcl), and hold repair runs again, which buffers only the loads that need
# it. On a trial global route of run 52's first tree, 131 of them stood on failing setup
# paths, which missed by 54.8 ps before repair (run 51: one HB4xp67 on cfg_enable, 113
# ps). Swapped there, on global-route parasitics, setup repair stopped with EST-0104
# (inconsistent parasitics state), with and without an incremental route after the swap,
# so the global-route stage leaves them to the ECO (top_eco.tcl), which swaps them on
# extracted parasitics.
source flow/scripts/hold_buffers.tcl
remove_hold_buffers_on_setup_paths
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
