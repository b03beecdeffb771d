# Top clock structure ahead of the tree builder
# The core_clk pin drives a buffer at the pin, and that buffer two root buffers side by
# side at the slice block's west face, at mid-height. The slices' root feeds a trunk
# buffer midway between the slice columns, in the channel between the slice rows, and
# the trunk feeds four branch buffers, one per slice clock pin. Every branch stands level
# with the root in the column of its slice's clock pin, so that all four drive the same
# 80 um wire up or down to their pins. The registers' root feeds one head buffer for each
# group of the top's registers (west, south, east and north of the slice block), a branch
# for each clock gate and a feed for each SRAM. Heads and clusters away from the root get
# a spine back to it, along the strips and that channel, with a repeater every 100 um
# where there are rows. The tree builder then works below the heads only, and the
# branches and spines stay as placed here.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::spine_step 100.0

set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pack_slice"} continue
  $inst getName
}]]
set block_west 1e18
set block_east 0
set block_south 1e18
set block_north 0
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set block_west [expr {min($block_west, double([$box xMin]) / $dbu)}]
  set block_east [expr {max($block_east, double([$box xMax]) / $dbu)}]
  set block_south [expr {min($block_south, double([$box yMin]) / $dbu)}]
  set block_north [expr {max($block_north, double([$box yMax]) / $dbu)}]
}
set ::clock_block [list $block_west $block_east $block_south $block_north]
set root_x [expr {$block_west - 4}]
set root_y [expr {($block_south + $block_north) / 2}]

# A point within a slice's keep-out halo has no rows. (Hook scripts are sourced inside a
# procedure, so what the procedures share is global.)
# The flow passes the floorplan's halos (flow/barasat_jpe/floorplan.mk) to the
# floorplan stage only, so they are repeated here.
set halo_x 6.0
set halo_y 2.0
set ::clock_keepouts [lmap name $slices {
  set box [[$block findInst $name] getBBox]
  list [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
    [expr {double([$box xMax]) / $dbu + $halo_x}] [expr {double([$box yMax]) / $dbu + $halo_y}]
}]
proc over_block {x y} {
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Clock buffers on the power straps
# A BUFx16f of the spines, roots, heads and clusters draws about 57 uA at SS and 1 GHz.
# In run 51 the west spines' 19 repeaters stood in one column 3 um west of the slices'
# keep-out, 7 to 10 um along the rails from the nearest M5 strap pair, and sign-off read
# a static drop of 2.82% on VDD and 3.77% on VSS there (limit 2%), where no other 20 um
# bin of the top passed 1.5%. So each buffer that this script places stands centred on
# the nearest M5 VDD and VSS strap pair that crosses its row, clear of the slices' and
# SRAMs' keep-outs, and its rail current meets a strap within its own width. The slice
# trunk and branches stay where they are, since their equal arms match the four slice
# clock pins (13.0 ps apart in run 51, limit 15), and they stand in the channel between
# the slice rows, which every strap crosses.
proc strap_pairs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set pairs {}
  foreach power $straps(VDD) {
    lassign $power x y0 y1
    foreach ground $straps(VSS) {
      lassign $ground gx gy0 gy1
      if {abs($gx - $x) < 0.5 && $gy0 < $y1 && $gy1 > $y0} {
        lappend pairs [list [expr {($x + $gx) / 2}] [expr {max($y0, $gy0)}] [expr {min($y1, $gy1)}]]
      }
    }
  }
  if {![llength $pairs]} {
    utl::error FLW 963 "No M5 strap pairs found for the clock buffers."
  }
  return $pairs
}
set ::clock_strap_pairs [strap_pairs]
set ::clock_strap_keepouts $::clock_keepouts
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend ::clock_strap_keepouts [list [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
    [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
}
# the lower-left x of a cell of this width centred on the nearest strap pair across its
# row, or x itself where none is within 12 um
proc strap_x {x y width} {
  set best $x
  set distance 12.0
  foreach pair $::clock_strap_pairs {
    lassign $pair centre y0 y1
    if {$y < $y0 || $y + 0.3 > $y1} continue
    set left [expr {$centre - $width / 2}]
    set clear 1
    foreach box $::clock_strap_keepouts {
      lassign $box x0 ky0 x1 ky1
      if {$left < $x1 && $left + $width > $x0 && $y < $ky1 && $y + 0.3 > $ky0} {
        set clear 0
        break
      }
    }
    if {$clear && abs($left - $x) < $distance} {
      set best $left
      set distance [expr {abs($left - $x)}]
    }
  }
  return $best
}
if {[info commands insert_buffer_unsnapped] eq ""} {
  rename insert_buffer insert_buffer_unsnapped
}
proc insert_buffer {args} {
  set at [lsearch -exact $args -location]
  set name [lindex $args [expr {[lsearch -exact $args -buffer_name] + 1}]]
  if {$at >= 0 && ![string match clock_branch_* $name] && $name ne "clock_slice_trunk"} {
    lassign [lindex $args [expr {$at + 1}]] x y
    set cell [lindex $args [expr {[lsearch -exact $args -buffer_cell] + 1}]]
    set width [expr {double([[[ord::get_db] findMaster $cell] getWidth]) /
      [[ord::get_db_block] getDbUnitsPerMicron]}]
    set args [lreplace $args [expr {$at + 1}] [expr {$at + 1}] [list [strap_x $x $y $width] $y]]
  }
  uplevel 1 [list insert_buffer_unsnapped {*}$args]
}

# The west spines run up and down one column 3 um west of the slices' keep-out, and the
# root stands in that column, on the column's strap pair. Left 5 um east of the column
# while the column moved onto its straps, the root net (45 loads) carried about 150 um
# more wire, and every spine's first repeater came about 20 ps later (trial, on placement
# parasitics). The inner slices' branches keep their place beside their clock pins.
set clock_buffer_width [expr {double([[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] getWidth]) / $dbu}]
set inner_branch_x $root_x
set spine_x [strap_x [expr {$block_west - $halo_x - 3}] [expr {$root_y - 20}] $clock_buffer_width]
set root_x $spine_x

# A spine from a set of load pins back to the root along a path of points (the first at
# the loads, the last at the root): a repeater every step where there are rows. The root
# drives the first repeater. Returns the number of repeaters.
proc build_spine {load_pins path name} {
  set travelled 0.0
  set next $::spine_step
  set repeaters 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$length > 0 && $next < $travelled + $length - 20} {
      set t [expr {($next - $travelled) / $length}]
      set x [expr {$x0 + $t * ($x1 - $x0)}]
      set y [expr {$y0 + $t * ($y1 - $y0)}]
      if {![over_block $x $y]} {
        set repeater [insert_buffer -load_pins $load_pins -buffer_cell BUFx16f_ASAP7_75t_SL \
          -location [list $x $y] -buffer_name clock_spine_$name -net_name clock_spine_${name}_net]
        set load_pins [get_pins [get_full_name $repeater]/A]
        incr repeaters
      }
      set next [expr {$next + $::spine_step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $repeaters
}

# the side of the slice block that a point lies on
proc side_of {x y} {
  lassign $::clock_block west east south north
  if {$x < $west} { return west }
  if {$x > $east} { return east }
  if {$y < $south} { return south }
  if {$y > $north} { return north }
  return west
}

proc location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SRAM clock pins held out, as in the slice
set ::sram_clock_pins {}
set sram_sides {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  lappend sram_sides [$inst getName] [side_of {*}[location_of $inst]]
  [$inst findITerm clk] disconnect
}

# root, with a buffer at the pin
set root [insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root_net]
set ::clock_root [get_full_name $root]
set root_net [get_nets -of_objects [get_pins $::clock_root/Y]]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
insert_buffer -load_pins [get_pins $::clock_root/A] -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list [expr {double([$port_box xMax]) / $dbu + 2}] [expr {double([$port_box yMin]) / $dbu}]] \
  -buffer_name clock_port -net_name clock_port_net

# one branch per slice, level with the root in the column of the slice's clock pin
set ::clock_branches {}
set branch_pins {}
set columns {}
foreach name $slices {
  lassign [[[$block findInst $name] findITerm core_clk] getAvgXY] found pin_x pin_y
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set branch_x [expr {$pin_x - $block_west < 1 ? $inner_branch_x : $pin_x - $halo_x}]
  set branch_y [expr {$root_y + ($pin_y > $root_y ? 1.5 : -1.5)}]
  set branch [insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell BUFx16f_ASAP7_75t_SL \
    -location [list $branch_x $branch_y] -buffer_name clock_branch_$name -net_name clock_branch_${name}_net]
  set branch [get_full_name $branch]
  dict set ::clock_branches $name $branch
  lappend branch_pins [get_pins $branch/A]
  lappend columns $branch_x
}

# slice trunk
# One buffer midway between the two columns, in the channel between the slice rows,
# drives all four branches, so that every branch hangs on an equal arm of wire and the
# four pins stay matched at every corner. Fed from the root, the west pair came about
# 100 ps ahead of the east one (a spine, its repeater and 200 um of wire), and delay
# buffers matched that at SS only. A second root buffer beside the root, on the port's
# net, feeds the trunk alone: on the root's own net the tree builder's wire repair put
# a buffer ahead of the trunk (37 ps and 31 ps of wire). The trunk's nets are held from
# that repair, which would buffer one arm.
set columns [lsort -real -unique $columns]
set trunk_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set trunk [insert_buffer -load_pins $branch_pins -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list $trunk_x $root_y] -buffer_name clock_slice_trunk -net_name clock_slice_trunk_net]
set trunk [get_full_name $trunk]
set slice_root [insert_buffer -load_pins [get_pins $trunk/A] -buffer_cell BUFx16f_ASAP7_75t_SL \
  -location [list $root_x [expr {$root_y + 1.5}]] -buffer_name clock_slice_root -net_name clock_slice_root_net]
set ::clock_slice_root [get_full_name $slice_root]
set slice_root_input [[$block findInst $::clock_slice_root] findITerm A]
$slice_root_input disconnect
$slice_root_input connect [sta::sta_to_db_net [get_nets -of_objects [get_pins $::clock_root/A]]]
foreach cell [list $trunk $::clock_slice_root] {
  [sta::sta_to_db_net [get_nets -of_objects [get_pins $cell/Y]]] setDoNotTouch 1
}
utl::info FLW 955 [format "Slice trunk at x = %.1f um: %d branches, fed by its own root buffer" $trunk_x \
  [llength $branch_pins]]

# clock gates
# A gate's own tree adds 110 to 145 ps below it at SS, so a gate hung on its side's
# tree clocked its registers that much after the rest. Each gate gets a branch buffer
# of its own beside it, which the finishing script delays to the common target. The
# branches of the gates within 40 um of each other share a cluster buffer and one spine
# up their column and along the root's row, so that the root drives a few wires only.
proc feed_clusters {feeds name} {
  upvar root_x root_x root_y root_y
  set clusters {}
  foreach {pin x y} $feeds {
    dict lappend clusters "[expr {int($x / 40)}],[expr {int($y / 40)}]" [list $pin $x $y]
  }
  set index 0
  dict for {key members} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set cluster [insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name clock_${name}_cluster -net_name clock_${name}_cluster_net]
    set repeaters [build_spine [get_pins [get_full_name $cluster]/A] \
      [list [list $x $y] [list $x $root_y] [list $root_x $root_y]] ${name}_$index]
    utl::info FLW 956 [format "Clock %s cluster at (%.1f, %.1f) um: %d feeds, %d repeaters on its spine" \
      $name $x $y [llength $pins] $repeaters]
    incr index
  }
}

set ::clock_gate_branches {}
set gate_feeds {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} continue
  lassign [location_of [sta::sta_to_db_inst $cell]] gate_x gate_y
  set branch [insert_buffer -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list [expr {$gate_x - 2}] $gate_y] -buffer_name clock_gate_branch -net_name clock_gate_branch_net]
  set branch [get_full_name $branch]
  dict set ::clock_gate_branches [[sta::sta_to_db_inst $cell] getName] $branch
  lappend gate_feeds [get_pins $branch/A] $gate_x $gate_y
}
feed_clusters $gate_feeds gate

# the top's register clock pins, grouped by the side of the block they stand on; those
# inside the block's outline stand in the channels between the slices
proc side_of_register {x y} {
  lassign $::clock_block west east south north
  if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
    return channel
  }
  return [side_of $x $y]
}
set groups {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match clock_branch_* $cell] || [string match clock_spine_* $cell] ||
      [string match clock_gate_* $cell] || [string match clock_slice_* $cell]} continue
  lassign [location_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
  dict lappend groups [side_of_register $x $y] [list $x $y $pin]
}

# Each side is cut into compact groups, each under a head of its own. Under one head per
# side, about 2,100 clock pins took up to eight levels and came 30 to 60 ps after the
# other groups at SS; bands of up to 600 pins over the full height of a strip still left
# a band of the middle channel 212 um long, whose head the tree builder's wire repair
# split, hanging 265 registers on the root net ahead of the head's delay chain (run 38).
# A group is cut across the middle of its longer side until it holds at most max_pins
# clock pins within max_extent um of width plus height.
set max_pins 400
set max_extent 100.0
proc split_group {located max_pins max_extent} {
  set xs [lmap entry $located {lindex $entry 0}]
  set ys [lmap entry $located {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $located] <= $max_pins && $width + $height <= $max_extent || [llength $located] < 2} {
    return [list $located]
  }
  # cut at the middle of the longer side, so that a few outlying registers don't halve
  # the main cluster again and again
  set axis [expr {$width >= $height ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  set low {}
  set high {}
  foreach entry $located {
    if {[lindex $entry $axis] < $middle} {
      lappend low $entry
    } else {
      lappend high $entry
    }
  }
  if {![llength $low] || ![llength $high]} {
    return [list $located]
  }
  return [concat [split_group $low $max_pins $max_extent] [split_group $high $max_pins $max_extent]]
}
set cut {}
dict for {side located} $groups {
  set index 0
  foreach part [split_group $located $max_pins $max_extent] {
    dict set cut ${side}_$index [lmap entry $part {lindex $entry 2}]
    incr index
  }
}
set groups $cut

# A head at each group's centre, and a spine back to the root: along the strip to the
# root's column, then along that column, with repeaters where rows are.
set ::clock_heads {}
set ::clock_group_pins {}
set tree_nets {}
set east_heads {}
dict for {side pins} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set names {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    lassign [location_of [sta::sta_to_db_inst $cell]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {![string match ICG* [get_property $cell ref_name]]} {
      lappend names [get_full_name $pin]
    }
  }
  set head_x [expr {$sum_x / [llength $pins]}]
  set head_y [expr {$sum_y / [llength $pins]}]
  set head [insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $head_x $head_y] \
    -buffer_name clock_head_$side -net_name clock_head_${side}_net]
  set head [get_full_name $head]
  dict set ::clock_heads $side $head
  dict set ::clock_group_pins $side $names
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $head/Y]]]

  # spine: along the strip to the root's column 3 um west of the slices' keep-out (see
  # above), then along that column to the root. Run along a column inside the keep-out,
  # where no repeater can go, the north spine had one repeater on 316 um of wire, and its
  # registers came 60 ps after the others at SS. The east bands are fed from a hub below.
  set repeaters 0
  if {[string match east* $side]} {
    lappend east_heads $head $head_x $head_y
  } elseif {[string match channel* $side]} {
    # along its channel to the root's row, then along the middle channel to the root
    set path [list [list $head_x $head_y] [list $head_x $root_y] [list $root_x $root_y]]
    set repeaters [build_spine [get_pins $head/A] $path $side]
  } else {
    set path [list [list $head_x $head_y] [list $spine_x $head_y] [list $spine_x $root_y] [list $root_x $root_y]]
    set repeaters [build_spine [get_pins $head/A] $path $side]
  }
  utl::info FLW 954 [format "Clock head %s at (%.1f, %.1f) um: %d clock pins, %d repeaters on its spine" \
    $side $head_x $head_y [llength $pins] $repeaters]
}

# east hub
# One spine along the channel between the slice rows feeds a hub in the east strip, and
# each east band's head hangs on the hub by a spine up or down the strip.
set hub_x [tcl::mathfunc::min {*}[lmap {head x y} $east_heads {set x}]]
set hub [insert_buffer -load_pins [lmap {head x y} $east_heads {get_pins $head/A}] \
  -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $hub_x $root_y] -buffer_name clock_hub_east \
  -net_name clock_hub_east_net]
set hub [get_full_name $hub]
set repeaters [build_spine [get_pins $hub/A] [list [list $hub_x $root_y] [list $root_x $root_y]] east]
foreach {head x y} $east_heads {
  incr repeaters [build_spine [get_pins $head/A] [list [list $x $y] [list $x $root_y] [list $hub_x $root_y]] \
    [string map {clock_head_ {}} [lindex [split $head /] end]]]
}
utl::info FLW 957 [format "East hub at (%.1f, %.1f) um: %d heads, %d repeaters on its spines" \
  $hub_x $root_y [expr {[llength $east_heads] / 3}] $repeaters]

# SRAM clock feeds
# Hung on their side's tree, the SRAMs took a buffer whose arrival suited them from up
# to 290 um away, and the wire put them 450 ps late. Each SRAM gets a buffer beside its
# clock pin instead, which the finishing script delays to its target and the SRAM joins.
set ::sram_feeds {}
set sram_feed_pins {}
set sram_index 0
foreach {name side} $sram_sides {
  set sram [$block findInst $name]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set feed_x [expr {double($pin_x) / $dbu - 3}]
  set feed_y [expr {double($pin_y) / $dbu}]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_sram_clock_$sram_index]
  $feed setLocation [expr {int($feed_x * $dbu)}] [expr {int($feed_y * $dbu)}]
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect [sta::sta_to_db_net $root_net]
  set feed_net [odb::dbNet_create $block sram_clock_$sram_index]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  lappend sram_feed_pins [get_pins clkbuf_sram_clock_$sram_index/A] $feed_x $feed_y
  lappend ::sram_clock_pins [list $name sram_clock_$sram_index]
  dict set ::sram_feeds $name clkbuf_sram_clock_$sram_index
  incr sram_index
}
feed_clusters $sram_feed_pins sram
utl::info FLW 950 "Clock root at ($root_x, $root_y) um: [llength $slices] slice branches,\
  [dict size $::clock_heads] register heads, [llength $::sram_clock_pins] SRAMs held out."

# The tree builder and the finishing script place their own buffers.
rename insert_buffer {}
rename insert_buffer_unsnapped insert_buffer

# The tree builder works only on the nets listed: below each head, behind each clock
# gate (a gated net left out gets no tree), and on reg_clk.
lappend tree_nets reg_clk
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]

# Clock and hold buffers crowd the strips beside the slice block, so every legalization of
# this stage, the tree builder's and the finishing script's, gets the top's displacement
# limits from placement (DETAIL_PLACEMENT_ARGS in flow/barasat_jpe/place.mk, which the
# flow passes to the placement stage only, so they are repeated here).
if {[info commands detailed_placement_bare] eq ""} {
  rename detailed_placement detailed_placement_bare
  proc detailed_placement {args} {
    detailed_placement_bare -max_displacement {110 90} {*}$args
  }
}
