# global route
# Clock rules, layers and capacity: 1,817 overflows after ten iterations against 5,772
# with the platform's settings on the same placement (runs/012_top_clock_routing.rst)
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_route_prepare.tcl
# The tree read on global-route parasitics by group, at SS and FF (clock_groups.rpt)
export POST_GLOBAL_ROUTE_TCL = flow/scripts/top_clock_report.tcl

# The top's residual overflow after the extra iterations is left to the detailed router,
# which reroutes locally, rather than stopping the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair on global-route parasitics reroutes every net that it changes. At the top it
# covered 6,000 of 64,500 drivers in 20 minutes, so it is skipped, and the routed
# database gets its repair as an ECO.
export SKIP_INCREMENTAL_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = flow/scripts/layer_rc.tcl

# GDS: the routed slice's own GDS is merged for its four copies
export ADDITIONAL_GDS = $(SLICE_VIEWS)/../6_final.gds
