# Clock tree set-up
# Clock wires run on M4 and M5, so the tree builder estimates them with M5's resistance
# instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the registers. Their clock pins leave the tree here and join its leaves afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
