# placement
export SCAN_CHAINS = 2
export SCAN_SYNC_FIRST_STAGE = *sync*.meta*
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/scripts/release_regions.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/report_placed.tcl
export SETUP_SLACK_MARGIN = 0
