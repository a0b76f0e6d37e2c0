# History partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power.macro_mw]
fakeregfile_128x64 = 5.0

# Outline at RTL freeze: square at 52% starting utilization, 99.900 x 99.900 um
[[goal]]
figure = "die_area_um2"
max = 9980.1
