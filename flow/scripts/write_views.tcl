# Timing view of the placed slice at one corner, and its abstract
# One corner is loaded per session, since with several loaded every view takes the slow
# corner's clock-to-output and hides hold at the top.
set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

set ::block_views 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name pack_slice_$corner $::env(VIEWS_DIR)/pack_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pack_slice.lef
}
