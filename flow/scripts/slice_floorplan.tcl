# pack_slice floorplan: SRAM row and pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# SRAM pairs
# A pair holds the same half of both send banks, so every bit of the write data and of
# the read mux stays in one channel. With one bank to a pair, half of those wires had to
# cross the other pair's macros, which block every horizontal layer in the slice. The
# reorder buffer's halves form the third pair, at the east end beside the return link.
set pairs {send_low {} send_high {} reorder {}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_send_buffer\..*u_low} $name]} {
    dict lappend pairs send_low $inst
  } elseif {[regexp {^u_send_buffer\..*u_high} $name]} {
    dict lappend pairs send_high $inst
  } else {
    dict lappend pairs reorder $inst
  }
}
dict for {pair members} $pairs {
  if {[llength $members] != 2} {
    utl::error FLW 910 "SRAM pair $pair has [llength $members] macros, expected 2."
  }
}

# Each pair faces its pins into a shared channel: the west macro is mirrored (MY) and the
# east one stays R0, since the kit's SRAM has every pin on its west edge. The backs of
# neighbouring pairs stand 2 um apart, and the channel is up to 23 um wide.
set master [[lindex [dict get $pairs send_low] 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set back_gap [expr {2 * $dbu}]
set spare [expr {$core_width - 6 * $macro_width - 2 * $back_gap}]
set channel [expr {min(23 * $dbu, ($spare - 2 * 5 * $dbu) / 3)}]
set channel [expr {$channel / $site_width * $site_width}]
set edge_gap [expr {($spare - 3 * $channel) / 2 / $site_width * $site_width}]
set y [expr {[$core yMin] + ([$core yMax] - $macro_height - [$core yMin]) / $row_height * $row_height}]

set x [expr {[$core xMin] + $edge_gap}]
dict for {pair members} $pairs {
  lassign $members west east
  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + $macro_width + $channel}]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + $macro_width + $back_gap}]
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# Channel regions
# The cells wired to a pair's macros (write data registers, read multiplexers) are held
# in that pair's channel and up to 20 um below it. Left free, the placer spilled some of
# them into the next channel, and their wires then had to cross two macros, which no
# horizontal layer of the slice can. Nets of more than two other cells are left out: the
# reorder buffer's read data fans out to all 24 entries of the current-rank FIFO, which
# would not fit in a channel.

# cells on small nets of a set of pins, with the pair that claims them
proc claim {owner pins pair} {
  upvar $owner claimed
  set found {}
  foreach pin $pins {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set cells [lmap iterm [$net getITerms] {expr {[[$iterm getInst] isBlock] ? [continue] : $iterm}}]
    if {[llength $cells] > 2} continue
    foreach iterm $cells {
      set inst [$iterm getInst]
      if {[dict exists $claimed $inst] && [dict get $claimed $inst] ne $pair} {
        dict set claimed $inst shared
      } elseif {![dict exists $claimed $inst]} {
        dict set claimed $inst $pair
        lappend found $inst
      }
    }
  }
  return $found
}

# Two steps out from the macro pins, which takes in the write data registers behind a
# gate as well.
set owner {}
dict for {pair members} $pairs {
  set first [claim owner [concat {*}[lmap macro $members {$macro getITerms}]] $pair]
  claim owner [concat {*}[lmap inst $first {$inst getITerms}]] $pair
}
dict for {pair members} $pairs {
  lassign $members west east
  set region [odb::dbRegion_create $block channel_$pair]
  odb::dbBox_create $region [[$west getBBox] xMax] [expr {$y - 20 * $dbu}] [[$east getBBox] xMin] [$core yMax]
  set group [odb::dbGroup_create $region channel_$pair]
  set held 0
  dict for {inst name} $owner {
    if {$name eq $pair} {
      $group addInst $inst
      incr held
    }
  }
  utl::info FLW 913 "Channel of $pair holds $held cells."
}
utl::info FLW 911 [format "SRAM row: channels %.2f um, edge gaps %.2f um." \
  [expr {double($channel) / $dbu}] [expr {double($edge_gap) / $dbu}]]

# Bus bits in index order, for the ports that match a pattern
proc port_bits {block pattern} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places pins up an edge on every second M4 track, from the given height.
proc place_column {names x y_start} {
  set pitch 0.096
  set y [expr {0.012 + ceil(($y_start - 0.012) / $pitch) * $pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set west_x [expr {double([$die xMin]) / $dbu}]
set east_x [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu + 0.5}]

# west edge: broadcast, control, settings and merged return, from the south
set west {}
foreach pattern {bc_bank_free bc_valid bc_kind* bc_dest* bc_lanes* bc_data* rst scan_en scan_in* scan_out*
                 cfg_enable cfg_ret_vectors* mrg_ready mrg_valid mrg_rank* mrg_last mrg_end mrg_data*} {
  lappend west {*}[port_bits $block $pattern]
}
place_column $west $west_x $bottom

# The clock pin stands alone at mid-height on the west edge.
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
place_pin -pin_name core_clk -layer M4 -location [list $west_x $middle] -pin_size {0.2 0.024} -force_to_die_boundary

# east edge: send link, then return link, from the south
set east {}
foreach pattern {snd_credit snd_ready snd_valid snd_last snd_dest* snd_lanes* snd_data*
                 ret_ready ret_credit ret_credit_rank* ret_valid ret_rank* ret_data*} {
  lappend east {*}[port_bits $block $pattern]
}
place_column $east $east_x $bottom

set placed 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] > 0} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 912 "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin."
}
