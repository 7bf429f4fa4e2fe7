# Filter top-level sign-off
include = "signoff/dog_filter.limits.toml"
design = "designs/dog_filter.json"
patience = 4

[files]
synth = "build/dog_filter/results/asap7/dog_filter/base/1_2_yosys.v"
odb = "build/dog_filter/results/asap7/dog_filter/base/6_final.odb"
gds = "build/dog_filter/results/asap7/dog_filter/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dog_filter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dog_filter.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dog_tile"
lef = "build/dog_tile/results/asap7/dog_tile/base/dog_tile.lef"
gds = "build/dog_tile/results/asap7/dog_tile/base/6_final.gds"
lib = { slow = "build/dog_tile/results/asap7/dog_tile/base/dog_tile_slow.lib", typical = "build/dog_tile/results/asap7/dog_tile/base/dog_tile_typical.lib", fast = "build/dog_tile/results/asap7/dog_tile/base/dog_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched to its two scan port pairs after global placement"

# Reset and scan enter at the south edge beside the ingress and take its budget.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The stream ports keep their functional budgets in shift mode.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In func mode scan_en holds every scan flop on its functional input, so the
# tiles' scan inputs, which the top feeds straight from its scan ports, are
# static there; they shift only in shift mode, at the 10 ns shift clock. The
# top's constraints give the scan ports no input delay in func mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*_*.scan_in"]
modes = ["func"]
reason = "scan inputs hold still in func mode, where scan_en selects every flop's functional input"
