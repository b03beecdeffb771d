# Repair after global placement at the top: setup, then electrical repair once more
# The flow's electrical repair runs ahead of setup repair (place_repair.tcl). At the top,
# setup repair and the nets that the fanout bound made left 931 pins over their slew limit
# after placement (run 39b), most on nets of 32 loads behind a BUFx2 or BUFx3; a second
# pass cleared all but 50 of those found after the first.

# Setup repair holds scan_en at 0, as the functional mode does. With it free, repair
# timed the shift paths at the functional clock and spent its passes on paths that shift
# at 100 MHz (scan_out[2] at -350 ps after the pass, run 48).
set_case_analysis 0 [get_ports scan_en]
source flow/scripts/place_repair.tcl
unset_case_analysis [get_ports scan_en]
repair_design
