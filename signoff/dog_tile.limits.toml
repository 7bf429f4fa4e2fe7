# Tile partition: the specification's limits
kind = "block"
kit = "asap7"
# Planned size, from the synthesis of the frozen RTL (86,258 logic cells)
cells = 90000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

# Outline fixed at RTL freeze: die 206.064 x 209.520 um
[[goal]]
figure = "die_area_um2"
min = 43170
max = 43180
