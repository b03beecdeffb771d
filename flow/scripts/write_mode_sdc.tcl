# Self-contained SDC of one mode, written from the mode's constraints on the final netlist
set level $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
set corners {slow typical fast}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets refer to the register nearest the built tree's mean arrival at every
# corner, and write_sdc names that register as the reference pin.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
file mkdir $::env(VIEWS_DIR)
write_sdc -no_timestamp $::env(VIEWS_DIR)/$level.$mode.sdc

# Slack of the source constraints, which the read-back check must reproduce
set slack_file [open $::env(REPORTS_DIR)/handoff_$mode.slack w]
foreach corner $corners {
  foreach side {max min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
    puts $slack_file "$corner $side [format %.2f [sta::time_sta_ui $slack]]"
  }
}
close $slack_file
