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

# Port buffers
# Global placement treats the regions as fences, so port buffers made there would be kept
# out of the east strip and the other regions that hold their ports' registers. They are
# made here instead, once the regions are gone, and stand at their pins.
buffer_ports

# Wires across a slice
# A slice's pin that talks to a register on the far side of its neighbour (an inner
# slice's links, an outer slice's broadcast, merge and settings ports) is reached over
# that neighbour on M6. No cell can stand there, and repair would put its buffers over
# the slice for legalization to scatter, so each such wire gets one strong buffer on the
# top's side and is left alone by repair after that.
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

proc crosses {box slices own} {
  lassign $box x1 y1 x2 y2
  foreach slice $slices {
    if {$slice eq $own} continue
    set other [$slice getBBox]
    if {$x1 < [$other xMax] && $x2 > [$other xMin] && $y1 < [$other yMax] && $y2 > [$other yMin]} {
      return 1
    }
  }
  return 0
}

set crossing_buffer BUFx12f_ASAP7_75t_R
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
    if {![crosses [list $x1 $y1 $x2 $y2] $slices $slice]} continue

    # one buffer at the top's end: beside the driver, or at the centre of the loads
    set buffer_name crossing_$inserted
    if {[$pin isInputSignal]} {
      foreach iterm $others {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found sum_x sum_y
        }
      }
      set x [expr {double($sum_x) / $dbu}]
      set y [expr {double($sum_y) / $dbu}]
      set buffer [insert_buffer -load_pins [get_pins [$slice getName]/[[$pin getMTerm] getName]] \
        -buffer_cell $crossing_buffer -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net]
      set long_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    } else {
      set x [expr {double($sum_x) / [llength $others] / $dbu}]
      set y [expr {double($sum_y) / [llength $others] / $dbu}]
      insert_buffer -net [get_nets -of_objects [get_pins [$slice getName]/[[$pin getMTerm] getName]]] \
        -buffer_cell $crossing_buffer -location [list $x $y] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set long_net $net
    }
    $long_net setDoNotTouch 1
    incr inserted
  }
}
utl::info FLW 940 "$inserted wires across a slice, each driven by one $crossing_buffer."
