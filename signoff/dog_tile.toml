# Tile partition sign-off
include = "signoff/dog_tile.limits.toml"
design = "designs/dog_tile.json"
patience = 3

[files]
synth = "build/dog_tile/results/asap7/dog_tile/base/1_2_yosys.v"
odb = "build/dog_tile/results/asap7/dog_tile/base/6_final.odb"
gds = "build/dog_tile/results/asap7/dog_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dog_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dog_tile.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched to the scan ports after global placement"

# Port budgets of the tile, derived in the specification from the top's
# wires and clock tree. Link inputs take a -25 ps hold budget, within this bound.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
