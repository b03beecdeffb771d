# Fanout bound for the top's placement repair
# Without a bound, repair drove the return merge's FIFO read pointers (1,048 loads over
# 610 um) through chains of 40 buffers, and global placement weighed its nets by the
# timing of those chains. With it, repair builds a placed tree for such nets. The bound
# is read by global placement (PRE_GLOBAL_PLACE_TCL) and by repair after it
# (resize_prepare.tcl); the stages from the clock tree on read the SDC without it.
set_max_fanout 32 [current_design]
