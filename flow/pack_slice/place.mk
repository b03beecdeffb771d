# placement
export SCAN_CHAINS = 2
export SCAN_SYNC_FIRST_STAGE = *sync*.meta*
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# With the channel regions, routability-driven placement diverged (GPL-0305); the regions
# already keep the wires that caused the congestion off the macros.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = flow/scripts/release_regions.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/report_placed.tcl
export SETUP_SLACK_MARGIN = 0
# Run 11's routed slice had 30 data pins over the 0.32 ns slew limit at SS (worst
# 0.384 ns), so repair_design aims 20% under the limit at every stage that runs it.
export SLEW_MARGIN = 20
