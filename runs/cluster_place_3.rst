Repair buffers inside the fences
================================

The RTL library's clock mux is now built from an INVx1 and an AO22x2 kit cell, so clk_cluster no
longer reaches the fabric domain in func. The spine came to 28,438 standard cells with 8,322
registers. The first placement of that netlist missed by 56.4 ps on clk_cluster, on the gateway's
link to tile e3:

.. code-block:: text

   u_gateway.g_link[7].u_transmitter.tx_data[30]$_DFFE_PP_/QN   50.2
   rebuffer9276/Y .. rebuffer9280/Y (6 x BUFx3)                  289.5
   load_slew19630/Y .. load_slew19654/Y (12 x BUFx2)            1110.6
   u_tile_e3/spine_net2_rx_data[30]                             1117.9
   -56.4   slack (VIOLATED)

Setup repair had reached +97.6 ps, and its final row, after the new cells were placed, showed
-72.4 ps. Buffers that repair adds join no region, and those that land inside the gateway fence
are pushed out of it by legalisation, so the link's chain zigzagged out of the fence and back.
Before each legalisation the placement script now adds every new cell to the region that it
stands in. 688 cells joined the gateway after electrical repair.

=================================  ====================  ====================
figure                             buffers left out      buffers joined
=================================  ====================  ====================
worst setup slack, clk_cluster     -56.4 ps              -10.7 ps
worst setup slack, clk_fabric      +161.9 ps             +241.8 ps
total negative slack               -103.7 ps             -160.2 ps
=================================  ====================  ====================

Every path that still misses starts at a link input port and ends at a tile's receive pin, by up
to 10.8 ps. With ideal clocks the data carries the delay of its port buffer while the receive
clock does not, and the tile's own budget leaves 50 ps between the cluster's 500 ps and its 550 ps.
The clock tree will put the port buffer's delay on the clock as well. The tile's views also check
each side's data against the receive clocks of all four sides, which the switch never selects
together, so the same data shows up under clk_cluster and under the other ports' receive clocks.
Those paths are false, and they are left timed until the views hold only the side's own clock.
