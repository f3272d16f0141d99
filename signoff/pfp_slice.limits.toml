kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "memtest"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 6887.0

# the outline fixed at RTL freeze (design plan, Outline at RTL freeze)
[[goal]]
figure = "die_width_um"
min = 63.445
max = 63.455

[[goal]]
figure = "die_height_um"
min = 108.535
max = 108.545
