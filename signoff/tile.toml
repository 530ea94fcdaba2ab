include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# port budgets, one set for all eight placements
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*_rx_data", "*_rx_valid"]
modes = ["func"]
input_ns = [-0.02, 0.55]
against = "pin"

[[timing.port]]
name = ["*_tx_data", "*_tx_valid"]
modes = ["func"]
output_ns = [-0.02, 0.85]
against = "pin"

[[timing.port]]
name = ["load", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["loading", "halted", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
