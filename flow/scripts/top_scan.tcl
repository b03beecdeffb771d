# Scan chains and scan enable tree of the top
source flow/scripts/scan_stitch.tcl

# scan_en reaches every top flop, clock gate and slice, about 12,000 pins across the die.
# The flow holds it at 0 like the functional mode, so repair leaves the net alone, and a
# two-level tree is built here: one buffer for the pins in each 10 um bin, one for the
# bin buffers in each 60 um bin, both at the centre of their loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [port_input_net $block scan_en]

proc bin_loads {pins size} {
  set bins {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    dict lappend bins "[expr {$x / $size}],[expr {$y / $size}]" [list $pin $x $y]
  }
  return $bins
}

proc drive_bins {block bins master prefix source_net} {
  set drivers {}
  set index 0
  dict for {key members} $bins {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    foreach member $members {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source_net
    lappend drivers [$buffer findITerm A]
    incr index
  }
  return $drivers
}

set loads [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set leaves [drive_bins $block [bin_loads $loads [expr {10 * $dbu}]] BUFx4f_ASAP7_75t_R scan_enable_leaf $enable_net]
set branches [drive_bins $block [bin_loads $leaves [expr {60 * $dbu}]] BUFx12f_ASAP7_75t_R scan_enable_branch $enable_net]

# The port itself drives one strong buffer at its pin, since port buffering skips an
# input under case analysis.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] scan_enable_root]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMin] + $dbu}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_enable_root_net]
foreach pin $branches {
  $pin disconnect
  $pin connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $enable_net

utl::info FLW 925 "scan_en tree: [llength $loads] pins under [llength $leaves] leaf and [llength $branches] branch buffers."
