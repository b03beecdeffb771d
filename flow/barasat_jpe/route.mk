# global route
# Clock rules, layers and capacity: 1,817 overflows after ten iterations against 5,772
# with the platform's settings on the same placement (runs/012_top_clock_routing.rst)
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/top_route_prepare.tcl
# The tree read on global-route parasitics by group, at SS and FF (clock_groups.rpt)
export POST_GLOBAL_ROUTE_TCL = flow/scripts/top_clock_report.tcl

# The top's residual overflow after the extra iterations is left to the detailed router,
# which reroutes locally, rather than stopping the flow. Where overflow is left at the end
# of the extra iterations, the router takes the double-width rule off a clock net in it
# (GRT-0273) and starts them again: after 29 iterations in run 38 (2 h), after 9 with a
# limit of 10 in run 44, whose second round kept 57 overflows at its fifth iteration.
# With the balance chains on the default rule, 278 overflows are left at the fifth
# iteration (runs 44 and 45), so 10 extra iterations a round suffice.
# The layer assignment weighs wire resistance (-resistance_aware): without it the router
# laid long crossing wires into the outer slices on M2 to M4 (run 59, the two flat setup
# misses traced); on run 59's tree it lifts those two nets onto M6 and M7 (trial 61a,
# runs/022_standing_turn_and_top_route.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion -resistance_aware

# The flow's repair on global-route parasitics is replaced by the top's own, after the
# clock balance, in a session of its own (top_grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# detailed route: the violation markers after every pass, so that a run that does not
# converge shows where (the flow's default writes them every fifth pass)
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1

# final report
export PRE_FINAL_REPORT_TCL = flow/scripts/layer_rc.tcl

# GDS: the routed slice's own GDS is merged for its four copies
export ADDITIONAL_GDS = $(SLICE_VIEWS)/../6_final.gds
