# Timing view of a routed level at one corner, and its abstract
# One corner is loaded per session, since with several loaded every view takes the slow
# corner's clock-to-output and hides hold at the top.
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The SDC leaves the clock port undriven with block_views set, and counts its port
# budgets from the mean arrival of the built tree.
set ::block_views 1
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# One view serves both modes. With scan_en free, the scan inputs keep their setup and
# hold arcs and scan_out its clock-to-output arc, which the level above times in shift
# mode.
unset_case_analysis [get_ports scan_en]
file mkdir $::env(VIEWS_DIR)
report_clock_skew -setup

# The top balances its own tree against this mean insertion.
set latency_file [open $::env(VIEWS_DIR)/clock_latency_$corner.txt w]
puts $latency_file [format %.1f [mean_clock_arrival core_clk]]
close $latency_file

set level $::env(DESIGN_NAME)
write_timing_model -library_name ${level}_$corner $::env(VIEWS_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$level.lef
}
