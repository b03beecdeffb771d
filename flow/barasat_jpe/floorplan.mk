# floorplan
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 1.3
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export FOOTPRINT_TCL = flow/scripts/top_floorplan.tcl
# Across x, a halo of 6 um cuts every row out of the 12 um channel between the slice
# columns. Across y it is 2 um, which leaves 8 um of rows in the channel between the
# slice rows: the clock's repeaters to the east column and the east strip stand there.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
