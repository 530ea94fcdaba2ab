Cluster outline at 1:2
======================

With the tile at 55.944 um instead of the planned 80 um, a 52 um spine gave a die of
173.934 x 439.020 um, 2.52 times as tall as wide. The requirements ask for about 1:2, and the
floorplan check holds the ratio to 1.8 to 2.2. The outline now keeps 1:2, and the spine takes
what the narrower tiles leave: the die is 219.564 x 439.020 um and the spine 97.7 um wide, with
52 um as its least width for a wider tile.

The wider spine changes more than the ratio. The gateway fence, sized for its cells at 55%, now
ends at y = 83 um, below the first bus stations at a quarter of the height, where it used to wrap
round them up to y = 157 um. The southbound bus still crosses the fence to reach the south pins,
but over 78 um instead of 152 um, and the repair was no longer led astray by the fabric paths that
the clock mux opens to clk_cluster (see the record of the first placement). The mux itself is
unchanged.

.. code-block:: text

   cluster outline 219.564 x 439.020 um, tile 55.944 x 104.22 um
   region gateway: 25491 cells, 3798 of 7459 um2
   gateway up to 83.0 um, 822 cells left to the placer
   worst setup slack to clk_cluster: 142.4 ps
   worst setup slack to clk_fabric: 159.7 ps

=================================  ====================  ====================
figure                             spine 52 um           spine 97.7 um
=================================  ====================  ====================
die                                173.934 x 439.020     219.564 x 439.020
height over width                  2.52                  2.00
top of the gateway fence           157 um                83 um
worst setup slack, clk_cluster     -61.9 ps              +142.4 ps
worst setup slack, clk_fabric      -73.8 ps              +159.7 ps
total negative slack               -2983.6 ps            0
trial global route, overflow       0                     0
share of the die over 100%         2.3%                  0.1%
=================================  ====================  ====================

The tightest spot of the trial global route moved to the south edge, at the stream and scan pins
(115% of what detailed routing can fill). Standard-cell utilization of the rows is 13.8% after
placement, so the spine has room to spare for the clock tree and hold repair.

The clock mux is still open, and so are the scan chains of the spine: the floorplan check fails
its scan item for want of a stitched netlist.

The early sign-off run on this placement gave SIGNOFF PARTIAL, with lock, placement, exceptions,
constrained and sdc passing (24,422 timed endpoints, 22 exceptions).
