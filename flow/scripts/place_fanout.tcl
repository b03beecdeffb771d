# Fanout bound for the top's repair after global placement
# Without a bound, repair drove the return merge's FIFO read pointers (1,048 loads over
# 610 um) through chains of 40 buffers. With it, repair builds a placed tree for such
# nets. resize_prepare.tcl reads it ahead of repair; the stages from the clock tree on
# read the SDC without it. Read ahead of global placement as well, with the regions, it
# stopped the placer's own repair with RSZ-2008 (runs/013_top_placement.rst).
set_max_fanout 32 [current_design]
