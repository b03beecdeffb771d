# placement
export SCAN_CHAINS = 8
export SCAN_SLICE_CHAINS = 2
export SCAN_SYNC_FIRST_STAGE = *sync*.meta*
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_scan.tcl

# Routability-driven placement could not reach its target over the slice block and
# scattered the top's logic over the strips around it, so placement is timing-driven only.
export GPL_ROUTABILITY_DRIVEN = 0
# The top's rows are mostly free (its own cells fill about a tenth of the core outside the
# slices and SRAMs), but at the platform's 0.60 its register clusters were packed to that
# density, and the tree, hold and repair buffers took the return merge's FIFOs to 70% to
# 99% of the cell area in 20 um bins by the global route. Run 49's detailed route did not
# converge (runs/018_top_density.rst).
export PLACE_DENSITY = 0.45
export DONT_BUFFER_PORTS = 1
# Timing-driven placement repairs virtually only, so its buffers go after each pass. Kept
# (the default), the first pass's buffers were made on a placement still at 63% overflow.
export GPL_KEEP_OVERFLOW = 0
export PRE_RESIZE_TCL = flow/scripts/resize_prepare.tcl
export POST_RESIZE_TCL = flow/scripts/top_place_repair.tcl

# Repair puts some buffers of the long wires over the slices, up to 100 um from a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {110 90}
export POST_DETAIL_PLACE_TCL = flow/scripts/report_placed.tcl
