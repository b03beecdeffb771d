# Top clock structure ahead of the tree builder
# One root buffer at the slice block's west face, at mid-height, feeds four branch
# buffers, one per slice clock pin, and the head of the top's register tree. The tree
# builder then works below that head only, and the branches stay as placed here.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pack_slice"} continue
  $inst getName
}]]
set block_west 1e18
set block_south 1e18
set block_north 0
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set block_west [expr {min($block_west, [$box xMin])}]
  set block_south [expr {min($block_south, [$box yMin])}]
  set block_north [expr {max($block_north, [$box yMax])}]
}
set root_x [expr {double($block_west) / $dbu - 4}]
set root_y [expr {double($block_south + $block_north) / 2 / $dbu}]

# SRAM clock pins held out, as in the slice
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  lappend sram_pins [$inst getName]
  [$inst findITerm clk] disconnect
}

# root
set root [insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_R \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root_net]
set ::clock_root [get_full_name $root]
set root_net [get_nets -of_objects [get_pins $::clock_root/Y]]

# one branch per slice, each beside the root
set ::clock_branches {}
set offset -3
foreach name $slices {
  set branch [insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list $root_x [expr {$root_y + $offset}]] -buffer_name clock_branch_$name \
    -net_name clock_branch_${name}_net]
  dict set ::clock_branches $name [get_full_name $branch]
  incr offset 2
}

# head of the top's register tree
set register_pins {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  if {![string match clock_branch_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend register_pins $pin
  }
}
set head [insert_buffer -load_pins $register_pins -buffer_cell BUFx16f_ASAP7_75t_R \
  -location [list [expr {$root_x - 4}] $root_y] -buffer_name clock_registers -net_name clock_registers_net]
set ::clock_head [get_full_name $head]
set tree_net [get_full_name [get_nets -of_objects [get_pins $::clock_head/Y]]]
set ::sram_clock_pins [lmap name $sram_pins {list $name $tree_net}]
utl::info FLW 950 "Clock root at ($root_x, $root_y) um: [llength $slices] slice branches,\
  [llength $register_pins] register clock pins under $tree_net, [llength $sram_pins] SRAMs held out."

# The tree builder works only on the nets listed: below the register head, behind each
# clock gate (a gated net left out gets no tree), and on reg_clk.
set tree_nets [list $tree_net reg_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
