# floorplan
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 1.3
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export FOOTPRINT_TCL = flow/scripts/slice_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/scripts/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
