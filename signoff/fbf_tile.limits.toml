kind = "block"
kit = "asap7"
cells = 56000

[timing]
max_fanout = 24

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Square tile at 58% +/- 2% utilization: 4,342 um2 of cells and taps in the routed
# tile over a core of 7,237 to 7,754 um2, plus the 1.08 um core margin.
[[goal]]
figure = "die_area_um2"
min = 7600
max = 8140

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 0.5
