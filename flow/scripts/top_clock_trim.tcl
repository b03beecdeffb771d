# Top clock balance on global-route parasitics
# The tree stage balances its groups on placement's estimate, which reads every wire on
# M5 at the default width and a balance chain's nets at almost no length. Routed, the
# spines and heads lie on M6 and M7 at twice the width, and each chain net climbs to M5
# and back, so wire-heavy groups came up to 110 ps early and chain-heavy ones 115 ps
# late against the slice sinks (run 45: top registers 395.1 to 619.9 ps at SS, slice
# sinks near 500 ps). Here each group's chain is shortened or lengthened against the
# slices' sinks, at SS and FF together, and the changed nets are routed again.
source flow/scripts/top_clock_groups.tcl
set trim_buffer BUFx2_ASAP7_75t_SL
set trim_corners {slow fast}

# the balance buffers right ahead of a cell, nearest first, each driving one load
proc balance_chain {inst} {
  set chain {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match clock_delay* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set inst $driver
  }
}

# Takes one balance buffer out: its loads move to its input net.
proc remove_balance_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# One more balance buffer ahead of a cell, beside it. It is made in the database, since
# the resizer's insert_buffer stopped in the legalizer at this stage (a crash in
# pointOffMacro), and is legalized with the others below.
proc add_balance_buffer {inst buffer} {
  set block [ord::get_db_block]
  set name clock_delay_trim_$::trim_added
  incr ::trim_added
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  set load [$inst findITerm A]
  set input [$load getNet]
  $load disconnect
  $load connect $output
  [$new findITerm A] connect $input
  [$new findITerm Y] connect $output
  lassign [$inst getLocation] x y
  $new setLocation [expr {$x - [[$new getMaster] getWidth]}] $y
  $new setPlacementStatus PLACED
}
set ::trim_added 0

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set slices {}
set slice_root ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pack_slice"} {
    lappend slices [$inst getName]
  } elseif {[string match clock_slice_root* [$inst getName]]} {
    set slice_root $inst
  }
}

for {set round 0} {$round < 3} {incr round} {
  set groups [clock_group_arrivals $trim_corners]

  # one balance buffer's delay at each corner, as routed
  set chain_buffers [lmap inst [$block getInsts] {
    if {![string match clock_delay* [$inst getName]]} continue
    $inst getName
  }]
  foreach corner $trim_corners {
    set delays [lmap name $chain_buffers {
      expr {[clock_pin_arrival $name/Y $corner] - [clock_pin_arrival $name/A $corner]}
    }]
    set step($corner) [clock_mean $delays]
    set target($corner) [clock_mean [lmap slice $slices {
      expr {[clock_pin_arrival $slice/core_clk $corner] + [slice_insertion $corner]}
    }]]
  }
  utl::info FLW 961 [format "Trim round %d: slice sinks %.1f ps (slow), %.1f ps (fast);\
    a balance buffer %.1f ps and %.1f ps" $round $target(slow) $target(fast) $step(slow) $step(fast)]

  # For each group the count of buffers to take out (negative: to add) that leaves the
  # larger of its two errors least.
  set changes {}
  dict for {head values} $groups {
    if {![regexp {^clock_(head|gate_branch)} $head]} continue
    set late_slow [expr {[clock_mean [dict get $values slow]] - $target(slow)}]
    set late_fast [expr {[clock_mean [dict get $values fast]] - $target(fast)}]
    set inst [$block findInst $head]
    set chain [balance_chain $inst]
    # A buffer taken out of a chain counts at that chain's own delay, since the chains'
    # buffers differ by their stacking (16 to 25 ps at SS, run 45).
    foreach corner $trim_corners {
      set own($corner) $step($corner)
      if {[llength $chain]} {
        set own($corner) [clock_mean [lmap buffer $chain {
          set name [$buffer getName]
          expr {[clock_pin_arrival $name/Y $corner] - [clock_pin_arrival $name/A $corner]}
        }]]
      }
    }
    set best 0
    set best_error [expr {max(abs($late_slow), abs($late_fast))}]
    for {set count -10} {$count <= [llength $chain]} {incr count} {
      set kind [expr {$count > 0 ? "own" : "step"}]
      set error [expr {max(abs($late_slow - $count * [set ${kind}(slow)]), \
        abs($late_fast - $count * [set ${kind}(fast)]))}]
      if {$error < $best_error - 1.0} {
        set best $count
        set best_error $error
      }
    }
    utl::info FLW 962 [format "%s: %+.1f ps (slow), %+.1f ps (fast) against the slice sinks,\
      chain of %d, %+d buffers" $head $late_slow $late_fast [llength $chain] [expr {-$best}]]
    if {$best != 0} {
      lappend changes $inst $best $chain
    }
  }
  if {![llength $changes]} break

  global_route -start_incremental
  foreach {inst count chain} $changes {
    if {$count > 0} {
      foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
        remove_balance_buffer $buffer
      }
    } else {
      for {set i 0} {$i < -$count} {incr i} {
        add_balance_buffer $inst $trim_buffer
      }
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
check_placement -verbose
