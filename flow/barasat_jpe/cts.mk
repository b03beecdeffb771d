# clock tree
# SLVT buffers, as in the slice: the top's spines and branches already take five stages.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = flow/scripts/top_clock_prepare.tcl
export POST_CTS_TCL = flow/scripts/top_clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing reads hold a few ps worse than each level alone.
export HOLD_SLACK_MARGIN = 8
