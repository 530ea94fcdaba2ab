First cluster floorplan
=======================

The floorplan was first tried on a stub tile abstract of 80 x 104 um with pins by side, and then
run on the tile's own abstract of 55.944 x 104.22 um. The outline follows from the abstract: a
5 um ring, four tile rows with 4 um channels, and a 52 um spine give a die of 173.934 x 439.020 um.
The tiles are placed on track at x = 5.040 um (west, R0) and 112.992 um (east, MY), with rows at
y = 5.040, 113.232, 221.472 and 329.664 um. The spine runs from x = 60.984 to 112.992 um and the
channels between rows are 3.97 um wide, with no rows or rails in them.

Every link pin was placed at the coordinate of the tile pin that it meets, so each edge link is a
straight 5 um wire. The pass-through bus takes a west lane (southbound) and an east lane
(northbound) of the spine on M5 and M7, with the stream, clock, reset and scan pins between the
lanes on the south edge.

.. code-block:: text

   west0_net1_rx_data[0]   x 0       y 43.680   -> u_tile_w0/outer_net1_rx_data[0]  y 43.680
   north1_net1_rx_data[5]  x 195.648 y 438.126  -> u_tile_e3/north_net1_rx_data[5]  x 195.648
   [INFO PPL-0001] Number of available slots 15222
   [INFO PPL-0002] Number of I/O             3018

The first run with the real netlist put only 7,088 cells into the gateway fence. Synthesis names
registers after their module, but about 20,000 gates only by number, so the gateway's logic was
left outside its own exclusive fence and spread over the spine of tile rows 1 and 2. The fix gives
each unnamed gate the region of the cells that it connects to, when these all lie in one region,
and passes over nets of more than 32 pins. The gateway fence is then sized for its whole area at
55% and grows around the divider and station boxes up to y = 157 um.

=========================  ====================  ====================
figure                     registers only        with adopted gates
=========================  ====================  ====================
cells in the gateway fence 7,088                 25,541
cell area in the fence     2,074 um2             3,791 um2
fence area                 4,264 um2             7,390 um2
cells left to the placer   about 20,000          833
=========================  ====================  ====================

The grid has the kit's M1 and M2 rails and M5 and M6 straps, M7 straps of 0.544 um at 10.8 um,
and M8 and M9 straps of 1.6 um every 8 um for each rail. The tiles are joined at their M5 straps
by the M6 straps that cross them. With VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps half a
pitch away, the 16 um pads give 108 VDD and 70 VSS feed points on M9 (build/cluster/feed_points.toml).
check_power_grid found every shape of VDD and VSS connected.

Not checked yet: static IR drop (it needs the workload's power), the deck's via spacing on the
grid, and detailed routing.
