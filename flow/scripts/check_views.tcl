# Read-back of one level's hand-off abstract, Liberty and parasitics against its netlist's ports
set level $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set report_file $::env(REPORT)
set corners {slow typical fast}
set failures {}
set lines {}

proc note {line} {
  global lines
  lappend lines $line
  puts $line
}

proc fail {what} {
  global failures
  lappend failures $what
  note "FAIL $what"
}

proc finish {} {
  global failures lines report_file level
  if {[llength $failures]} {
    note "check_views: FAIL $level, [llength $failures] failures"
  } else {
    note "check_views: PASS $level"
  }
  set file [open $report_file w]
  puts $file [join $lines "\n"]
  close $file
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty $path"
    finish
  }
  return $path
}

proc slurp {path} {
  set file [open [require $path]]
  set text [read $file]
  close $file
  return $text
}

# Pairs of names that differ between two sets, at most five of each
proc compare_names {label expected found} {
  set missing [lsort [lmap name $expected {expr {[dict exists $found $name] ? [continue] : $name}}]]
  set extra [lsort [lmap name [dict keys $found] {expr {$name in $expected ? [continue] : $name}}]]
  if {[llength $missing] || [llength $extra]} {
    fail "$label: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] unknown ([lrange $extra 0 4])"
  } else {
    note "$label: [dict size $found] pins, as the netlist"
  }
}

note "check_views $level"

# netlist ports
# The final netlist is flat, so its only module is the level, and its port declarations
# come before the first instance.
set netlist [slurp $views/$level.v]
if {![regexp "module $level\\s*\\(" $netlist]} {
  fail "$views/$level.v has no module $level"
  finish
}
set ports {}
foreach {all direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $netlist] {
  if {$msb eq ""} {
    lappend ports $name
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
}
note "netlist: [llength $ports] ports"
if {![llength $ports]} {
  fail "no port declarations read from $views/$level.v"
  finish
}

# abstract
read_lef $::env(TECH_LEF)
read_lef [require $views/$level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$views/$level.lef has no macro $level"
  finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
note [format "abstract: %s, class %s, %.3f x %.3f um" $level [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
  fail "abstract class [$master getType], expected BLOCK"
}

# The outline must be the final layout's die.
set def_file [open [require $::env(RESULTS_DIR)/6_final.def]]
set header [read $def_file 20000]
close $def_file
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1] ||
    ![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> def_dbu]} {
  fail "die area not found in $::env(RESULTS_DIR)/6_final.def"
} else {
  set die_width [expr {($x1 - $x0) / double($def_dbu)}]
  set die_height [expr {($y1 - $y0) / double($def_dbu)}]
  if {abs($die_width - $width) > 0.001 || abs($die_height - $height) > 0.001} {
    fail [format "abstract %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
  }
}

set signal_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  if {![llength [$mterm getMPins]]} {
    fail "abstract pin $name has no shape"
  }
  dict set signal_pins $name 1
}
compare_names abstract $ports $signal_pins
if {[lsort $supplies] ne {VDD VSS}} {
  fail "abstract supplies [lsort $supplies], expected VDD VSS"
}

# timing views
# Each corner's clock-to-output is the mean of the first entry of every rising-edge
# delay table, and it must fall from slow to fast.
set clock_to_output {}
foreach corner $corners {
  set lib_path [require $views/${level}_$corner.lib]
  if {[catch {read_liberty $lib_path} message]} {
    fail "liberty $lib_path: $message"
    continue
  }
  set text [slurp $lib_path]
  if {![regexp {library \((\S+)\)} $text -> library] || $library ne "${level}_$corner"} {
    fail "$lib_path: library [expr {[info exists library] ? $library : {not found}}], expected ${level}_$corner"
  }
  if {![regexp "cell \\(\"?$level\"?\\)" $text]} {
    fail "$lib_path: no cell $level"
  }
  set lib_pins {}
  foreach {all name} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
    dict set lib_pins $name 1
  }
  # write_timing_model takes VDD and VSS from the database's ports, as inputs without arcs.
  compare_names "liberty $corner" [concat $ports {VDD VSS}] $lib_pins
  set delays [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.]+)} $text]
  set values [lmap {all value} $delays {set value}]
  if {![llength $values]} {
    fail "$lib_path: no clock-to-output arcs"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set clock_to_output $corner $mean
  note [format "liberty %s: %d clock-to-output arcs, mean %.1f ps at the smallest load" $corner [llength $values] $mean]
}
if {[dict size $clock_to_output] == 3} {
  lassign [lmap corner $corners {dict get $clock_to_output $corner}] slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    fail [format "clock-to-output does not fall from slow to fast: %.1f, %.1f, %.1f ps" $slow $typical $fast]
  }
}

# parasitics
# One SPEF serves every corner only while the platform's extraction rules hold a
# single process corner.
set spef_file [open [require $views/$level.spef]]
set spef_header [read $spef_file 2000]
close $spef_file
if {![regexp {\*DESIGN "([^"]+)"} $spef_header -> spef_design] || $spef_design ne $level} {
  fail "$views/$level.spef is not a SPEF of $level"
}
set rules [slurp $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s+\d+} $rules]
note "parasitics: [file tail $::env(RCX_RULES)] holds $models extraction corner(s)"
if {$models != 1} {
  fail "the extraction rules hold $models corners, so one SPEF does not serve every corner"
}

finish
