# scan_en left free
# Sign-off holds scan_en in each mode. Left free in the flow's constraints, its net gets a
# buffer tree from repair, and hold repair sees the shift paths.
unset_case_analysis [get_ports scan_en]

# fanout bound for repair
# Repair in placement drove 126 loads across the slice from one BUFx10 (106 ps of wire,
# every data pin over the slew limit after routing in run 13). With a bound it builds a
# placed tree for such nets. Only the flow reads this bound.
set_max_fanout 32 [current_design]
