# final report
export PRE_FINAL_REPORT_TCL = flow/scripts/layer_rc.tcl
