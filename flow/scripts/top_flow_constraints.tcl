# fanout bound for repair
# As in the slice, repair builds a placed tree for any net of more than 32 loads. Only
# the flow reads this bound. Unlike the slice, the top keeps scan_en at 0 until the clock
# tree is built: left free in placement, its 12,000 loads drew the timing-driven placer's
# repair, and the ingest, prefix sum and scheduler were spread over the whole die.
set_max_fanout 32 [current_design]
