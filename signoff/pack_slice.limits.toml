# Pack slice partition: the specification's limits
kind = "block"
kit = "asap7"
# planned size after first synthesis (the first estimate was about 25,000)
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: 1.3:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30000
