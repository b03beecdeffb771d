# floorplan
# Outline frozen at RTL freeze: 6,894 um2 of cells, 131,697 um2 of macros (the four slices
# among them) and 1,278 um2 of taps at 52% make a 591.354 x 454.950 um core (1.300:1)
# inside a 1.08 um margin.
export CORE_AREA = 1.080 1.080 592.434 456.030
export DIE_AREA = 0 0 593.514 457.110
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
