Ottawa-DSPC integration notes
=============================

The cluster (``dspc_cluster``) is a tall block, about 1:2, that drops into the chip floorplan
unchanged and abuts copies of itself on all four sides. The plan's outline is 222 x 438 um.
With the tile resized from its first synthesis, the floorplan gives 219.564 x 439.020 um, and the
chip takes the outline from the cluster abstract at hand-off. Signals use M1 to M7, with M6 and M7
only over the tiles. M8 and M9 carry the cluster's supply straps, so the chip routes no signals
across the cluster on those layers.

Pin map
-------

=======  =====  ============================================================================
edge     pins   contents
=======  =====  ============================================================================
west     560    links ``west0`` to ``west3``, both networks, each over its tile row
east     560    links ``east0`` to ``east3``, both networks, each over its tile row
north    856    links ``north0`` and ``north1``, both networks, over the tile columns.
                ``pass_south_in`` and ``pass_north_out`` in the spine
south    1,042  links ``south0`` and ``south1``, both networks, over the tile columns.
                ``pass_north_in`` and ``pass_south_out`` in the spine. Stream ports, clocks,
                resets and test ports in the spine between the bus lanes
=======  =====  ============================================================================

Each link has 70 pins, with its clock pin centred in its data pins. Link pins stand at the
coordinate of the tile pin that they serve. A west pin has the same y as the matching east pin,
and a north pin the same x as the matching south pin, so two clusters placed side by side or one
above the other meet pin for pin.

Abutted links
-------------

A link between two clusters is timed against its forwarded clock at the pins. The sending
cluster's data lies within 500 ps of its ``tx_clk`` (output delay 750 ps), and the receiving
cluster accepts data up to 500 ps after its ``rx_clk`` (input delay 500 ps). The two delays add
to 750 + 500 = 1,250 ps, which is exactly the 1.25 ns period. The link therefore closes with the
pins abutted, and any wire between them must carry data and clock as a matched bundle.

``full`` is asynchronous at both ends. Each cluster's share of the 2.5 ns flat bound is 1.25 ns,
and the cluster's own budgets use at most 1.15 ns of it, which leaves about 0.1 ns for a wire
between two clusters.

Each tile's input FIFO accepts words from a neighbor cluster at any ratio of the two clocks. A
neighbor sending at 800 MHz into a tile at divide-by-4 is the case that sizes ``full``.

Pass-through bus
----------------

The bus has 500 ps in and 500 ps out at each edge on ``clk_fabric``. Two abutted clusters add
to 1.0 ns, one fabric period, between the last station of one and the first station of the
next, so the skew of ``clk_fabric`` between two clusters is closed by the chip. Edge to edge the
bus takes three fabric cycles.

Clocks, resets and test
-----------------------

=======================================  =========================================
ports                                    notes
=======================================  =========================================
``clk_cluster``                          800 MHz in ``func``, 200 MHz in ``shift``
``clk_fabric``                           1.0 GHz, asynchronous to ``clk_cluster``
``rst_cluster_n``, ``rst_fabric_n``      asynchronous, active low
``test_mode``, ``scan_en``               static, and shift enable
``scan_in[23:0]``, ``scan_out[23:0]``    2.0 ns in and out in ``shift``
=======================================  =========================================

All of these stand on the south edge in the spine. Each cluster's ``clk_cluster`` may differ from its neighbors' in frequency and phase, since every
link is asynchronous. The reset rules, including the minimum pulse widths, are given in
*Ottawa-DSPC interface* (Resets). Scan chains 2n and 2n+1 belong to tile index n and chains 16 to
23 to the spine, each on its own port pair.

Supply
------

The cluster has one supply (VDD, VSS). Each rail is fed from the chip's bumps at a 50 um pitch.
A bump's 16 um pad lands on the M9 straps beneath it, and those crossings are the cluster's feed
points. Of the 3% static drop allowed from the feed points to any cell, the cluster takes 2.0%
and each tile 1.0%. The drop from the package to the bumps is the chip's.
