# Lane partition: limits from the specification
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
fakeregfile_32x46 = 3.0
fakeram7_64x256 = 8.0

# Outline at RTL freeze: 1.6:1 at 46% starting utilization, 132.624 x 82.890 um
[[goal]]
figure = "die_area_um2"
max = 10993.3
