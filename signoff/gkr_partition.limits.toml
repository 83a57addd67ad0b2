kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "shift_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at 53% utilization with the netlist of the RTL freeze:
# 213.084 x 151.20 um.
[[goal]]
figure = "die_area_um2"
max = 32218.5
