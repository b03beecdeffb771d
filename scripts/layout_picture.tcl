# Layout picture of a placed database as a PNG
# DATABASE=x.odb PICTURE=x.png [WIDTH_PX=800] openroad -no_init -exit scripts/layout_picture.tcl
set database $::env(DATABASE)
set picture $::env(PICTURE)
set width_px [expr {[info exists ::env(WIDTH_PX)] ? $::env(WIDTH_PX) : 800}]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double($width_px) / ([$die xMax] - [$die xMin])}]
set height_px [expr {int(ceil(([$die yMax] - [$die yMin]) * $scale))}]

# palette: background, core, macro, logic, flop, clock gate, buffer, tap, pin, halo
set palette {20 20 28  48 48 56  70 110 190  150 150 150  80 180 90  240 150 40  230 210 60  90 90 100  230 60 60  36 36 44}
set row [lrepeat $width_px 0]
set pixels [lrepeat $height_px $row]

proc fill {x1 y1 x2 y2 color} {
  upvar pixels pixels scale scale die die width_px width_px height_px height_px
  set left [expr {max(0, int(($x1 - [$die xMin]) * $scale))}]
  set right [expr {min($width_px - 1, max($left, int(($x2 - [$die xMin]) * $scale) - 1))}]
  set top [expr {max(0, $height_px - 1 - int(($y2 - [$die yMin]) * $scale))}]
  set bottom [expr {min($height_px - 1, max($top, $height_px - 1 - int(($y1 - [$die yMin]) * $scale)))}]
  for {set y $top} {$y <= $bottom} {incr y} {
    for {set x $left} {$x <= $right} {incr x} {
      lset pixels $y $x $color
    }
  }
}

set core [$block getCoreArea]
fill [$core xMin] [$core yMin] [$core xMax] [$core yMax] 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set color 2
  } elseif {[string match SDF* $name] || [string match *DFF* $name]} {
    set color 4
  } elseif {[string match ICG* $name]} {
    set color 5
  } elseif {[string match TAPCELL* $name]} {
    set color 7
  } elseif {[regexp {^(BUF|HB|INV)} $name]} {
    set color 6
  } else {
    set color 3
  }
  fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    fill [$box xMin] [$box yMin] [$box xMax] [$box yMax] 8
  }
}

# PNG, one palette byte a pixel
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $pixels {
  append raw [binary format c 0][binary format c* $line]
}
set file [open $picture wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width_px $height_px 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE [binary format c* $palette]]
puts -nonewline $file [chunk IDAT [zlib compress $raw]]
puts -nonewline $file [chunk IEND ""]
close $file
