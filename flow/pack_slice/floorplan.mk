# floorplan
# Outline frozen at RTL freeze: 6,537 um2 of cells, 8,427 um2 of macros and 162 um2 of
# taps at 52% make a 194.454 x 149.580 um core (1.300:1) inside a 1.08 um margin.
export CORE_AREA = 1.080 1.080 195.534 150.660
export DIE_AREA = 0 0 196.614 151.740
export FOOTPRINT_TCL = flow/scripts/slice_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/scripts/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
