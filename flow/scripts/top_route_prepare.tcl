# Clock rules, layers and capacity ahead of the top's global route
# Every clock net above the leaves (the port buffer's, the roots', the slice trunk's and
# branches', the spines' and the heads' nets, and the SRAM and gate feeds) gets a rule of
# twice the spacing on M5 to M7. In run 24 these nets shared their tracks with the
# slices' buses, and the global router took them on detours of three to five times their
# length.
set block [ord::get_db_block]

proc clock_tree_nets {block} {
  set found {}
  set waiting {}
  foreach port {core_clk reg_clk} {
    lappend waiting [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend waiting [$output getNet]
          }
        }
      } elseif {![$master isBlock]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend found $net
    }
  }
  return $found
}

# Twice the spacing on M5 and M7, at the default width. M6 and M7 take only the widths of
# their width table (0.032, 0.16, 0.288 um and up), and sign-off's deck flagged the
# double width of run 51's clock wires there (36 markers of M6.W.3 and 18 of M7.W.3,
# "width may not be an even integer multiple of its minimum width"); on M2 to M5 it
# left 6,108 rectangle-only markers in run 50's detailed route. M6 keeps the default
# spacing: it is the only horizontal layer over the slices, and where the two channels
# between the slices cross, the channel spines' doubled M6 spacing took the tracks of the
# link and return wires. With it, global routing around the slices of the mended RTL kept
# 247 overflows at the fifth of the second round's iterations after 60 minutes and took
# the rule off eight clock nets (trial 58); without it on M6, 93 overflows (85 on M6, all
# at that crossing) in 33 minutes (trial 58b).
create_ndr -name clock_double -spacing {M5 *2 M7 *2}
set rule [$block findNonDefaultRule clock_double]
# The balance chains' own nets (driven by a clock_delay buffer) keep the default rule.
# Each chain's buffers stand together beside the cell that they delay, so their nets are a
# few um long, and with up to 20 of them in a gcell the rule made global routing's worst
# overflows: 208 tracks used of 21 beside the west gate branches, and 49,235 of the 51,112
# overflows at the fifth iteration in gcells of clock nets only (run 43). Without it on
# those 609 nets, 278 overflows were left at the fifth iteration (run 44 trial).
set trunk_nets {}
foreach net [clock_tree_nets $block] {
  set chain 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_delay* [[$iterm getInst] getName]]} {
      set chain 1
    }
  }
  if {!$chain} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  $net setNonDefaultRule $rule
}
utl::info FLW 960 "Clock rule on [llength $trunk_nets] clock nets above the leaves."

# layers and capacity
# Over the slices the top has M6 alone for horizontal wires and M7 for vertical ones, and
# the wires across a slice (its neighbour's broadcast, merge, settings and link buses)
# crowd there. Those layers have no cell pins, so they keep all of their tracks, while the
# lower layers are derated by a quarter for pin access. With a tenth off M6 and M7, the
# gcells between the supply straps over the inner slices' east edges kept 3 tracks where
# 4 wires crossed, and the route ended with 367 overflows after 47 min and four rounds
# (run 46); without it, with none after 4 extra iterations and 4 min (run 47 trial).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Clock nets above the leaves route on M5 to M7, away from the pins and the SRAMs'
# obstructions on M1 to M4. The leaves keep the signal layers.
set_routing_layers -signal M2-M7 -clock M5-M7
