# clock tree
# SLVT buffers keep the slice's insertion inside its 250 ps budget at SS.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export PRE_CTS_TCL = flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing reads hold a few ps worse than each level alone. A margin of 20 ps ran
# hold repair into its buffer limit (RSZ-0060 after 9,502 buffers, with 10,186 endpoints
# under the margin after the tree), so the few endpoints that miss after routing are
# mended on the routed database.
export HOLD_SLACK_MARGIN = 8
