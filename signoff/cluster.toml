include = "signoff/cluster.limits.toml"
design = "design.json"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[macro]]
name = "dspc_tile"
lef = "build/tile/views/dspc_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/dspc_tile_SS.lib", typical = "build/tile/views/dspc_tile_TT.lib", fast = "build/tile/views/dspc_tile_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, in the tiles and in the spine"
