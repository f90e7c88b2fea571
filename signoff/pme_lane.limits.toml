# Pachanga-PME lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0

# Frozen lane outline at 54% utilization: 104.004 x 177.390 um
[[goal]]
figure = "die_area_um2"
max = 18450.0
