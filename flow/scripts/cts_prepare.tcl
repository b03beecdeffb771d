# Clock tree set-up
# Clock wires run on M4 and M5, so the tree builder estimates them with M5's resistance
# instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Clock gates
# The RTL's gates are ICGx1 in RVT, which take about 110 ps at SS to drive the tree
# below them. As ICGx5 in SLVT they take about 40, so the gated branches need less of
# the tree builder's delay elsewhere.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  $inst swapMaster $gate_master
  incr gates
}
puts "cts_prepare: $gates clock gates to [$gate_master getName]"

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
