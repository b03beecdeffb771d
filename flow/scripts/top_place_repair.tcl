# Repair after global placement at the top: setup, then electrical repair once more
# The flow's electrical repair runs ahead of setup repair (place_repair.tcl). At the top,
# setup repair and the nets that the fanout bound made left 931 pins over their slew limit
# after placement (run 39b), most on nets of 32 loads behind a BUFx2 or BUFx3; a second
# pass cleared all but 50 of those found after the first.
source flow/scripts/place_repair.tcl
repair_design
