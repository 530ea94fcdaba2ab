include = ["signoff/cluster.limits.toml", "signoff/cluster_feed_points$phase.toml"]
name = "cluster$phase"
design = "design.json"

# the constraint audit of the routed cluster takes about an hour on one thread
patience = 2

# the chip's bump phase in y: empty for the hand-off phase, or -yD for the bumps moved D um in y,
# whose feed points scripts/feed_points.py generates (make feed-points)
[vars]
phase = ""

# the layout that is read: the final one, or the routed one before the hold ECO, whose parasitics
# the ECO times on (-D layout=route)
layout = "final"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/$layout.def"
gds = "build/cluster/final.gds"

# each tile's supply current, from the tile's own run on the sustained workload (27.2 mW in run
# tile_signoff_8, its memories at the specification's figures included)
[power]
macro_mw.dspc_tile = 27.2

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

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_gateway.u_inbound_buffer.read_gray", "u_gateway.u_inbound_buffer.read_live", "u_gateway.u_inbound_buffer.write_gray", "u_gateway.u_inbound_buffer.write_live", "u_gateway.u_outbound_buffer.read_gray", "u_gateway.u_outbound_buffer.read_live", "u_gateway.u_outbound_buffer.write_gray", "u_gateway.u_outbound_buffer.write_live"]
reason = "Gray pointers and live flags of the two-clock stream buffers into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_gateway.u_fabric_reset_sync.stage_1"]
reason = "the fabric reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cluster_n"]
to = ["u_gateway.u_cluster_reset.u_request_sync.stage_1", "u_gateway.u_cluster_reset_sync.stage_1"]
reason = "the cluster reset request is synchronized in the cluster and fabric domains"

[[crossing]]
scheme = "other"
from = ["u_tile_e*.spine_net*_tx_valid", "u_tile_e*.spine_net*_tx_data", "u_tile_w*.spine_net*_tx_valid", "u_tile_w*.spine_net*_tx_data", "u_tile_w*.north_net*_tx_valid", "u_tile_w*.north_net*_tx_data", "u_tile_w*.south_net*_tx_valid", "u_tile_w*.south_net*_tx_data", "u_tile_e*.north_net*_tx_valid", "u_tile_e*.north_net*_tx_data", "u_tile_e*.south_net*_tx_valid", "u_tile_e*.south_net*_tx_data"]
to = ["u_tile_w*.spine_net*_rx_valid", "u_tile_w*.spine_net*_rx_data", "u_tile_e*.spine_net*_rx_valid", "u_tile_e*.spine_net*_rx_data", "u_tile_w*.south_net*_rx_valid", "u_tile_w*.south_net*_rx_data", "u_tile_w*.north_net*_rx_valid", "u_tile_w*.north_net*_rx_data", "u_tile_e*.south_net*_rx_valid", "u_tile_e*.south_net*_rx_data", "u_tile_e*.north_net*_rx_valid", "u_tile_e*.north_net*_rx_data"]
reason = "between tiles, data and valid travel with the forwarded clock that writes them into the receiving FIFO, and the link budgets time them against it at the pins"

[[crossing]]
scheme = "other"
from = ["u_gateway.g_link[*].u_transmitter.tx_valid"]
to = ["u_tile_e*.spine_net*_rx_valid", "u_tile_w*.spine_net*_rx_valid"]
reason = "from the gateway, data and valid travel with the forwarded clock that writes them into the receiving FIFO, and the link budgets time them against it at the pins"

[[crossing]]
scheme = "other"
from = ["u_gateway.g_link[*].u_transmitter.tx_data"]
to = ["u_tile_e*.spine_net*_rx_data", "u_tile_w*.spine_net*_rx_data"]
reason = "from the gateway, data and valid travel with the forwarded clock that writes them into the receiving FIFO, and the link budgets time them against it at the pins"

[[crossing]]
scheme = "other"
from = ["west*_net*_tx_full", "east*_net*_tx_full", "north*_net*_tx_full", "south*_net*_tx_full"]
to = ["u_tile_*.outer_net*_tx_full", "u_tile_*.north_net*_tx_full", "u_tile_*.south_net*_tx_full"]
reason = "full from a neighbouring cluster is asynchronous and lands in the tile's own two-flop synchronizer, judged at the tile level"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_e*.scan_in", "u_tile_w*.scan_in"]
reason = "scan inputs stay still in func and are used only in shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a spine scan chain passes from one clock tree to another"

# goals of release 1.2: half the hold buffers, and the router's repair of edges into and over the tiles
# applied whole, at the same targets, with fewer cells and less cell area than release 1.1 (run
# signoff_2: 52,128 placed cells of which 11,228 hold buffers and 11,871 repeaters, 7,084.2 um2 of
# cells, 251.0 mW, clock slew 58.1 ps at TT). The repair buffered about 8,000 nets in run
# cluster_signoff_4. The hold buffers and repeaters are counted by make cells-goals.
[[goal]]
figure = "placed_cells"
max = 52000

[[goal]]
figure = "cell_area_um2"
max = 7000

[[goal]]
figure = "power_mw"
max = 251.0

[[goal]]
figure = "clock_slew_ps"
max = 50
