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

# Reserved bits of both measurement cells, and the beat kind, which the top parses
[[allow]]
what = "unread_input"
names = ["meas_data[45]", "meas_data[46]", "meas_data[47]", "meas_data[48]", "meas_data[49]", "meas_data[50]", "meas_data[51]", "meas_data[52]", "meas_data[53]", "meas_data[54]", "meas_data[55]", "meas_data[56]", "meas_data[57]", "meas_data[58]", "meas_data[59]", "meas_data[60]", "meas_data[61]", "meas_data[62]", "meas_data[63]", "meas_data[109]", "meas_data[110]", "meas_data[111]", "meas_data[112]", "meas_data[113]", "meas_data[114]", "meas_data[115]", "meas_data[116]", "meas_data[117]", "meas_data[118]", "meas_data[119]", "meas_data[120]", "meas_data[121]", "meas_data[122]", "meas_data[123]", "meas_data[124]", "meas_data[125]", "meas_data[126]", "meas_data[127]"]
reason = "bits [61:45] of each measurement cell are reserved and ignored, bits [63:62] of cell 0 are reserved, and bits [63:62] of cell 1 carry the beat kind, which the top decodes before it distributes the beat"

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
