# Regions off (if any), fanout bound, crossing wires driven
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scripts/release_regions.tcl
source flow/scripts/place_fanout.tcl

# scan_en free for repair
# Global placement times the functional mode with scan_en at 0 (config.mk). Held there in
# repair too, every net that scan_en makes constant was left as placed: the scan_en gate
# before scan_out[3] drove its port over some 400 um with a 3.7 ns slew (run 38), and the
# enable's own 12,000 loads had no tree. From here on scan_en is free, as in every later
# stage, so repair builds both.
unset_case_analysis [get_ports scan_en]

# Delay cells for hold only
# The platform's HB delay cells are freed for hold repair, but repair also took them as
# plain buffers: every port buffer was an HB3xp67 (150 ps on each send link output, run
# 48), and repair on global-route parasitics built the return merge's read-pointer trees
# of them (560 ps slew on 27 loads). They stay out of use for buffering and setup repair.
set_dont_use [get_lib_cells */HB*]

# Port buffers
# Global placement treats the regions as fences, so port buffers made there would be kept
# out of the east strip and the other regions that hold their ports' registers. They are
# made here instead, once the regions are gone, and stand at their pins.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Wires across a slice
# A slice's pin that talks to a register on the far side of its neighbour (an inner
# slice's links, an outer slice's broadcast, merge and settings ports) is reached over
# that neighbour on M6. No cell can stand there, and repair would put its buffers over
# the slice for legalization to scatter, so each such wire gets one strong buffer, and
# only the span from it to the slice pin is kept from repair.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pack_slice"} {
    lappend slices $inst
  }
}

# Global placement runs repair of its own, whose buffers on these wires may stand over
# a slice. They are taken out first, so each wire runs from its driver to its loads again.
proc repair_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] &&
    [regexp {^(wire|rebuffer|split|load_slew|place)[0-9]+$} [$inst getName]]}]
}

proc upstream_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [repair_buffer [$iterm getInst]]} {
      set inst [$iterm getInst]
      return [concat [list [$inst getName]] [upstream_buffers [[$inst findITerm A] getNet]]]
    }
  }
  return {}
}

proc downstream_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repair_buffer [$iterm getInst]]} {
      set inst [$iterm getInst]
      lappend found [$inst getName] {*}[downstream_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set removed {}
foreach slice $slices {
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "core_clk"} continue
    if {[$pin isInputSignal]} {
      lappend removed {*}[upstream_buffers $net]
    } else {
      lappend removed {*}[downstream_buffers $net]
    }
  }
}
set removed [lsort -unique $removed]
if {[llength $removed]} {
  remove_buffers {*}[get_cells $removed]
}
utl::info FLW 942 "[llength $removed] repair buffers taken off the slice wires."

proc crossed_slice {box slices own} {
  lassign $box x1 y1 x2 y2
  foreach slice $slices {
    if {$slice eq $own} continue
    set other [$slice getBBox]
    if {$x1 < [$other xMax] && $x2 > [$other xMin] && $y1 < [$other yMax] && $y2 > [$other yMin]} {
      return $slice
    }
  }
  return ""
}

set crossing_buffer BUFx12f_ASAP7_75t_R
set crossing_offset 3.0
set block_west [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] xMin}]]
set block_east [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] xMax}]]
set block_south [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set block_north [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]
set block_mid_x [expr {($block_west + $block_east) / 2}]
set block_mid_y [expr {($block_south + $block_north) / 2}]
# The channels between the slice columns and between the slice rows
set inner_east [tcl::mathfunc::max {*}[lmap slice $slices {expr {[[$slice getBBox] xMax] < $block_mid_x ? [[$slice getBBox] xMax] : [continue]}}]]
set outer_west [tcl::mathfunc::min {*}[lmap slice $slices {expr {[[$slice getBBox] xMin] > $block_mid_x ? [[$slice getBBox] xMin] : [continue]}}]]
set south_north [tcl::mathfunc::max {*}[lmap slice $slices {expr {[[$slice getBBox] yMax] < $block_mid_y ? [[$slice getBBox] yMax] : [continue]}}]]
set north_south [tcl::mathfunc::min {*}[lmap slice $slices {expr {[[$slice getBBox] yMin] > $block_mid_y ? [[$slice getBBox] yMin] : [continue]}}]]
set column_x [expr {double($inner_east + $outer_west) / 2 / $dbu}]
set middle_y [expr {double($south_north + $north_south) / 2 / $dbu}]
set below_y [expr {double($block_south) / $dbu - $crossing_offset}]
set merge_wires 0
set inserted 0
foreach slice $slices {
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq "core_clk"} continue
    if {[llength [$net getBTerms]] > 0} continue

    # the net's other pins, all on the top's side
    set others {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} continue
      lappend others $iterm
    }
    if {[llength [$net getITerms]] - [llength $others] != 1 || [llength $others] == 0} continue

    lassign [$pin getAvgXY] found pin_x pin_y
    set x1 $pin_x
    set y1 $pin_y
    set x2 $pin_x
    set y2 $pin_y
    set sum_x 0
    set sum_y 0
    foreach iterm $others {
      lassign [$iterm getAvgXY] found x y
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
      incr sum_x $x
      incr sum_y $y
    }
    if {[crossed_slice [list $x1 $y1 $x2 $y2] $slices $slice] eq ""} continue

    # An outer slice's west-face pin gets its buffer just past the block's west face,
    # level with the pin. With the buffer beside the driver or the loads (run 48), the
    # span also took in the top's own stretch, up to 570 um unbuffered from the settings
    # and the return merge in the south-west corner to the north outer slice, and missed
    # setup by 230 ps. An inner slice's link pin keeps its buffer at the top's end, beside
    # the driver or at the centre of the loads, because its link registers may stand in
    # the channels: with the buffer past the outer slice's east edge, such wires crossed
    # the outer slice twice, and global routing kept 4,452 gcells over at its fifth
    # iteration (run 49).
    # An outer slice's merge pins (mrg_*) face the channel between the slice columns, and
    # their top ends, the return merge, stand under the block. Their wires run down that
    # channel, with one buffer just under the block and, for the north outer slice,
    # another in the channel between the slice rows, and repair buffers the rest on the
    # top's rows under the block. Through the buffer at the block's west face (run 49) the
    # north outer slice's valid wire ran about 650 um against 400 um straight, and missed
    # setup by 108.6 ps at the return merge's FIFO clock gates on global-route parasitics.
    set own [$slice getBBox]
    if {[$own xMin] > $block_west && [string match mrg_* [[$pin getMTerm] getName]] &&
        $sum_y < [llength $others] * $block_south} {
      set stops [list [list $column_x $below_y]]
      if {[$own yMin] > $block_mid_y} {
        lappend stops [list $column_x $middle_y]
      }
      set names {}
      foreach stop $stops {
        set buffer_name crossing_$inserted
        if {[$pin isInputSignal]} {
          insert_buffer -load_pins [get_pins [$slice getName]/[[$pin getMTerm] getName]] \
            -buffer_cell $crossing_buffer -location $stop \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        } else {
          insert_buffer -net [get_nets -of_objects [get_pins [$slice getName]/[[$pin getMTerm] getName]]] \
            -buffer_cell $crossing_buffer -location $stop \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        }
        lappend names $buffer_name
        incr inserted
      }
      # Kept from repair: the slice pin's net and, with two buffers, the net between them
      [$pin getNet] setDoNotTouch 1
      if {[llength $names] == 2} {
        foreach iterm [[$pin getNet] getITerms] {
          if {[$iterm getInst] eq $slice} continue
          set near [$iterm getInst]
          [[$near findITerm [expr {[$pin isInputSignal] ? "A" : "Y"}]] getNet] setDoNotTouch 1
        }
      }
      incr merge_wires
      continue
    }
    if {[$own xMin] > $block_west && 2 * $pin_x < [$own xMin] + [$own xMax]} {
      set x [expr {double($block_west) / $dbu - $crossing_offset}]
      set y [expr {double($pin_y) / $dbu}]
    } elseif {[$pin isInputSignal]} {
      foreach iterm $others {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
        }
      }
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
    } else {
      set x [expr {double($sum_x) / [llength $others] / $dbu}]
      set y [expr {double($sum_y) / [llength $others] / $dbu}]
    }
    set buffer_name crossing_$inserted
    if {[$pin isInputSignal]} {
      insert_buffer -load_pins [get_pins [$slice getName]/[[$pin getMTerm] getName]] \
        -buffer_cell $crossing_buffer -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    } else {
      insert_buffer -net [get_nets -of_objects [get_pins [$slice getName]/[[$pin getMTerm] getName]]] \
        -buffer_cell $crossing_buffer -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    }

    # The span across the neighbour is the slice pin's net, whichever side the buffer
    # took the old net to.
    [$pin getNet] setDoNotTouch 1
    incr inserted
  }
}
utl::info FLW 940 "$inserted $crossing_buffer buffers on wires across a slice, $merge_wires of them outer slices' merge wires down the channel between the slice columns."
