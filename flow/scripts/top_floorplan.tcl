# barasat_jpe floorplan: slice block, SRAM cluster and pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set middle [expr {([$core yMin] + [$core yMax]) / 2 / $row_height * $row_height}]

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

# Slice block
# The 2x2 block stands against the east side, 40 um from the core edge, with plain 12 um
# channels between the slices. The east strip holds the four links' port registers and
# the ends of the wires across the outer slices. At 15 um wide it overflowed global
# routing (three quarters of 97,000 overflows at iteration 10 were in that strip).
# A slice has all its west-face pins (broadcast, settings, merge) in the lowest 62 um of
# its face and its link pins at the same height on the east face. The inner slices keep
# those pins next to the middle channel (north R0, south mirrored about x). The outer
# slices are mirrored the other way (north MX, south R0), so that their broadcast and
# merge wires cross the inner slices on M6 above and below the inner slices' own pin
# bands, and the inner slices' link wires cross the outer slices away from the outer
# slices' link pins. With all four bands at the middle channel, global routing kept
# 4,279 overflows at iteration 15, nearly all across the inner slices' west edge within
# the pin bands.
set slice_master [[$block findInst u_slice_0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set channel [expr {12 * $dbu}]
set east_strip [expr {40 * $dbu}]
set outer_x [expr {([$core xMax] - $east_strip - $slice_width) / $site_width * $site_width}]
set inner_x [expr {$outer_x - $channel - $slice_width}]
set north_y [expr {$middle + $channel / 2}]
set south_y [expr {$middle - $channel / 2 - $slice_height}]
# The slice's pins are on M4 at twice the track pitch, so a slice's height puts them on
# the top's M4 tracks in one orientation only. Mirrored the other way, a slice moves by
# the remainder (12 nm here), away from the middle channel; off the tracks, its pins had
# no access point (DRT-0073).
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
foreach {name x y orient away} [list \
    u_slice_0 $inner_x $north_y R0 1 \
    u_slice_1 $outer_x $north_y MX 1 \
    u_slice_2 $inner_x $south_y MX -1 \
    u_slice_3 $outer_x $south_y R0 -1] {
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient
  set inst [$block findInst $name]
  set box [[$inst findITerm bc_valid] getBBox]
  set off [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step}]
  if {$off != 0} {
    set shift [expr {$away > 0 ? $m4_step - $off : -$off}]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation $origin_x [expr {$origin_y + $shift}]
    set box [[$inst findITerm bc_valid] getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step != 0} {
      utl::error FLW 933 "$name pins stay off the M4 tracks."
    }
    utl::info FLW 934 "$name moved [expr {$shift}] dbu to put its pins on the M4 tracks."
  }
  $inst setPlacementStatus FIRM
}
set block_west $inner_x

# SRAM cluster
# At mid-height beside the clock root, every pin edge facing east (MY, since the kit's
# SRAMs have their pins on the west edge). The index pair is stacked 30 um west of the
# slice block, leaving room for the key reader, the broadcast registers and the clock
# root. The feature-table pair stands side by side 25 um further west, with the prefix
# sum's table port and the scheduler in the channel between the pairs.
set index_srams {}
set table_srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend index_srams $inst }
    fakeram7_2048x39 { lappend table_srams $inst }
  }
}
if {[llength $index_srams] != 2 || [llength $table_srams] != 2} {
  utl::error FLW 930 "Expected two index and two feature-table SRAMs."
}

set index_master [[lindex $index_srams 0] getMaster]
set index_x [expr {($block_west - 30 * $dbu - [$index_master getWidth]) / $site_width * $site_width}]
set lower_y [expr {($middle - [$index_master getHeight]) / $row_height * $row_height}]
foreach inst $index_srams y [list $middle $lower_y] {
  place_macro -macro_name [$inst getName] -location [list [um $index_x] [um $y]] -orientation MY
  $inst setPlacementStatus FIRM
}

set table_master [[lindex $table_srams 0] getMaster]
set table_y [expr {($middle - [$table_master getHeight] / 2) / $row_height * $row_height}]
set x [expr {($index_x - 25 * $dbu - [$table_master getWidth]) / $site_width * $site_width}]
foreach inst [lreverse $table_srams] {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $table_y]] -orientation MY
  $inst setPlacementStatus FIRM
  set x [expr {($x - 12 * $dbu - [$table_master getWidth]) / $site_width * $site_width}]
}

# Placement regions
# The key reader and the broadcast registers stand on the block's west face, the return
# merge under the block's south-west corner and the register port in the die's
# south-west corner, each region with its own logic (below). Global placement keeps every
# cell outside a group out of the regions, so regions that held only their registers
# pushed their logic away. Placed free instead, the broadcast registers went into the
# channel between the slice rows beside the inner slices' pins, where global routing kept
# 51,946 overflows at its fifth iteration against 14,772 with the west-face region. The
# link port registers (east strip) and the ingest, prefix sum and scheduler (around the
# SRAM cluster) are placed free, beside their pins and SRAMs. With all five regions
# holding registers only, the placed top missed setup by 1,477 ps; with these three and
# their logic by 141.6 ps (runs/013_top_placement.rst). A register's output inverter (the
# scan flop has only QN) and the reset branch of a region join its group too.
proc region_of {block name x1 y1 x2 y2 pattern} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    $group addInst $inst
    incr members
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match INV* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      $group addInst [[lindex $loads 0] getInst]
      incr members
    }
  }
  utl::info FLW 932 "Region $name holds $members instances."
}

set halo [expr {6 * $dbu}]

# Run over the block's full height, the west-face region let global placement spread the
# key reader's rotation over 316 um, and the placed top missed setup by 1,097 ps.
region_of $block west_face [expr {$index_x + [$index_master getWidth] + $halo}] [expr {$middle - 100 * $dbu}] \
  [expr {$block_west - $halo}] [expr {$middle + 100 * $dbu}] {^(u_(broadcast|key_reader)\.|g_top_reset\[3\]\.)}

# The return merge stands under the block, beside the out_* pins centred on the block's
# west face. The strip between the index buffers and the block is too narrow for its FIFOs
# as well as the broadcast registers and the key reader. Its region runs along the band of
# rows under the block from 40 um west of the block to 260 um east of its west face, past
# the channel between the slice columns, where the outer slices' merge wires come down
# (resize_prepare.tcl). Ending 30 um past the west face, its own nets overflowed global
# routing there. Run 49's region (60 um west to 150 um east) overlapped the register
# port's, and its four FIFOs (4,192 flops) were packed up to 99% of the cell area in
# 20 um bins after the global route, where the detailed route did not converge
# (runs/018_top_density.rst).
set merge_west [expr {$block_west - 40 * $dbu}]
region_of $block return_merge $merge_west [$core yMin] [expr {$block_west + 260 * $dbu}] \
  [expr {$south_y - $halo}] {^(u_return_merge\.|g_top_reset\[4\]\.)}

# The register port and the registers behind it stay in the south-west corner, west of the
# return merge's region. Left free, the slice settings follow their slice pins and drag
# the register read mux across the die.
region_of $block register_port [$core xMin] [$core yMin] [expr {$merge_west - $halo}] [expr {[$core yMin] + 60 * $dbu}] \
  {^(u_csr_(port|regs)\.|g_top_reset\[5\]\.)}

# Logic of each region
# A region holds only named registers, since flat synthesis leaves the logic without its
# unit's name. Global placement keeps every cell outside a group out of the regions, so
# the logic between a region's registers was pushed out of it and the wires between them
# grew long (run 32, and run 36 in runs/013_top_placement.rst). Each combinational cell that only one
# region's registers reach, forward or backward through logic, joins that region.
proc stops_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|TIE)} [$master getName]]}]
}
proc cone_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      lappend nets $net
    }
  }
  return $nets
}
set reach [dict create]
foreach group [$block getGroups] {
  set name [$group getName]
  foreach direction {out in} {
    set seen [dict create]
    set waiting {}
    foreach inst [$group getInsts] {
      lappend waiting {*}[cone_nets $inst $direction]
    }
    while {[llength $waiting]} {
      set net [lindex $waiting end]
      set waiting [lreplace $waiting end end]
      foreach iterm [$net getITerms] {
        if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [stops_cone $inst] || [$inst getGroup] ne "NULL"} continue
        dict set seen [$inst getName] 1
        dict set reach [$inst getName] $name 1
        lappend waiting {*}[cone_nets $inst $direction]
      }
    }
  }
}
set joined [dict create]
dict for {inst_name groups} $reach {
  if {[dict size $groups] != 1} continue
  set name [lindex [dict keys $groups] 0]
  [$block findGroup $name] addInst [$block findInst $inst_name]
  dict incr joined $name
}
dict for {name count} $joined {
  utl::info FLW 935 "Region $name takes $count cells of its registers' logic."
}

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

set west_x [um [$die xMin]]
set east_x [um [$die xMax]]
set die_south [um [$die yMin]]

# west edge: ingest stream around mid-height, clock and reset in the middle
set ingest {}
foreach pattern {in_tvalid in_tready in_tlast in_tuser in_tdata*} {
  lappend ingest {*}[port_bits $block $pattern]
}
set pitch 0.48
set y [expr {0.012 + round(([um $middle] - [llength $ingest] * $pitch / 2 - 0.012) / 0.048) * 0.048}]
set skip [expr {[llength $ingest] / 2}]
foreach name $ingest {
  if {$skip == 0} {
    place_pin -pin_name core_clk -layer M4 -location [list $west_x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    place_pin -pin_name core_rst_n -layer M4 -location [list $west_x [expr {$y + $pitch}]] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + 2 * $pitch}]
  }
  place_pin -pin_name $name -layer M4 -location [list $west_x $y] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
  incr skip -1
}

# south edge: the return stream under the block's south-west corner, the register port,
# its clock and reset and the scan pins in the south-west corner
proc place_row {names x pitch} {
  upvar die_south die_south
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $die_south] -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set stream {}
foreach pattern {out_tready out_tvalid out_tlast out_tuser* out_tdata*} {
  lappend stream {*}[port_bits $block $pattern]
}
place_row $stream [expr {[um $block_west] - [llength $stream] * 0.192 / 2}] 0.192

set register {}
foreach pattern {reg_clk reg_rst_n csr_req csr_we csr_ack csr_err csr_irq csr_addr* csr_wdata* csr_rdata* scan_en scan_in* scan_out*} {
  lappend register {*}[port_bits $block $pattern]
}
place_row $register [expr {[um [$core xMin]] + 10}] 0.192

# East edge
# Each outer slice's link pins spread over a 110 um band centred on the slice's own link
# pins, and each inner slice's over a 160 um band (below), in the same order, so that the
# port registers have room in the east strip and still sit close to the slice. Packed at
# the height of the slice pins they did not fit the strip, and spread over half the edge
# their wires grew to 400 um. The inner slices'
# pins are on M6, because their wires pass over the outer slices, and the outer slices'
# on M4. The device id's slice bits have no slice pin and come first.
foreach {slice layer} {0 M6 1 M4 2 M6 3 M4} {
  set slots {}
  foreach iterm [[$block findInst u_slice_$slice] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(snd|ret)_} $pin]} {
      set box [$iterm getBBox]
      lappend slots [list [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set low [lindex $slots 0 0]
  set high [lindex $slots end 0]
  set slots [concat {snd_dest[3] snd_dest[4]} [lmap slot $slots {lindex $slot 1}]]
  if {$layer eq "M4"} {
    set band [expr {110 * $dbu}]
    set start [expr {($low + $high) / 2 - $band / 2}]
  } else {
    # An inner slice's band starts at the slice pin nearest the channel between the slice
    # rows and runs 160 um away from it, so that the two inner slices' wires over the
    # outer slices, about 1,040 on M6, spread over 320 um apart from each other. Centred
    # on the slice pins, the two 110 um bands overlapped at the channel, and global
    # routing kept 14,312 to 62,619 horizontal overflows there (runs 38 and 40).
    set band [expr {160 * $dbu}]
    set start [expr {$slice == 0 ? $low - 10 * $dbu : $high + 10 * $dbu - $band}]
  }
  set pitch [expr {double($band) / [llength $slots]}]
  set y [expr {$start + $pitch / 2}]
  foreach pin $slots {
    regexp {^(snd|ret)_(.*)$} $pin -> link field
    if {$layer eq "M4"} {
      set y_pin [expr {0.012 + round(([um $y] - 0.012) / 0.048) * 0.048}]
      set size {0.2 0.024}
    } else {
      set y_pin [expr {0.016 + round(([um $y] - 0.016) / 0.064) * 0.064}]
      set size {0.2 0.032}
    }
    place_pin -pin_name "$link$slice\_$field" -layer $layer -location [list $east_x $y_pin] -pin_size $size -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

set unplaced [lmap bterm [$block getBTerms] {expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}}]
if {[llength $unplaced]} {
  utl::error FLW 931 "Ports without a pin: [lrange $unplaced 0 9]"
}
