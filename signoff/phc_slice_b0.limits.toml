kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x21 = 1.0
