include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# the layout that is read: the final one, or the routed one before the hold ECO, whose parasitics
# the ECO times on (-D layout=route)
[vars]
layout = "final"

[files]
synth = "build/tile/synth.v"
def = "build/tile/$layout.def"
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

# not in the tile, but in the rest of the cluster that the testbench builds around it
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["north_net1_tx_full", "north_net2_tx_full", "outer_net1_tx_full", "outer_net2_tx_full", "south_net1_tx_full", "south_net2_tx_full", "spine_net1_tx_full", "spine_net2_tx_full"]
to = ["g_network[*].u_tx.u_full_sync.stage_1"]
reason = "full comes from the receiving tile's read side and enters a two-flop synchronizer for each direction"

[[crossing]]
scheme = "synchroniser"
from = ["g_network[*].u_rx.write_pointer_gray"]
reason = "Gray write pointer of each link FIFO into the read side's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_request_sync.stage_1"]
reason = "the reset is asynchronous at the pin and released through the reset controller's synchronizer"

[[crossing]]
scheme = "other"
from = ["g_network[*].u_rx.write_hold"]
to = ["g_network[*].u_rx.write_pointer_gray"]
reason = "the write side's asynchronous reset is released 16 receiver cycles after the read side leaves reset, while full is high and the sender's forwarded clock is stopped"

[[crossing]]
scheme = "static"
from = ["g_network[*].u_switch.select"]
reason = "a receive clock mux select changes only at the end of a quiet period, while every forwarded clock is stopped low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# goals of release 1.2: half the hold buffers at the same targets (release 1.1, run signoff_2: 15,624
# placed cells of which 2,696 hold buffers, 2,214.6 um2 of cells, 27.2 mW, clock slew 29.6 ps at TT).
# The hold buffers and repeaters are counted by make cells-goals.
[[goal]]
figure = "placed_cells"
max = 14300

[[goal]]
figure = "cell_area_um2"
max = 2100

[[goal]]
figure = "power_mw"
max = 27.1

[[goal]]
figure = "clock_slew_ps"
max = 50
