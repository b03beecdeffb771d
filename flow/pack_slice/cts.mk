# clock tree
# SLVT buffers keep the slice's insertion inside its 250 ps budget at SS.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
# Leaves of up to 30 registers within 60 um. The builder's own choice of 10 gave the
# free registers six levels and each gated branch three below its gate.
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing reads hold a few ps worse than each level alone. A margin of 20 ps ran
# hold repair into its buffer limit (RSZ-0060 after 9,502 buffers, with 10,186 endpoints
# under the margin after the tree), so the few endpoints that miss after routing are
# mended on the routed database.
export HOLD_SLACK_MARGIN = 8
