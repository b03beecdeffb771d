# Outline from the synthesized area
# The core holds standard cells, taps and macros (a hardened slice counts as a macro) at
# the starting utilization, as a landscape rectangle of the given width to height ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps stand at both ends of every row and about every 25 um along it.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$core_area / $width}]
  set rows [expr {ceil($height / $row_height)}]
  set tap_total [expr {$rows * (2 + ceil($width / 25.0)) * $tap_area}]
}

# snap to sites and rows
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
set margin [expr {round($::env(OUTLINE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" $cell_area $macro_area $tap_total]
puts $report [format "core %.3f x %.3f um, %.1f%% utilization, width/height %.3f" $width $height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($width * $height)}] [expr {$width / $height}]]
puts $report "CORE_AREA $::env(CORE_AREA)"
puts $report "DIE_AREA $::env(DIE_AREA)"
close $report
utl::info FLW 903 [format "Outline %.3f x %.3f um core from %.1f um2 of cells and %.1f um2 of macros." \
  $width $height $cell_area $macro_area]
