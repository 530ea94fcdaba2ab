Ottawa-DSPC integration notes
=============================

The cluster (``dspc_cluster``) is a 200 x 400 um block that drops into the chip floorplan
unchanged and abuts copies of itself on all four sides. Both sides are whole multiples of the
chip's 50 um bump pitch, so every copy sees the bumps at the same places. The core inside the die
holds 1,473 rows of 0.27 um and 3,667 sites of 0.054 um, inset by 4 rows and 18 sites from each
edge, so no supply shape of the cluster reaches its edge. The tiles (``dspc_tile``, 61.992 x 94.5
um, 1,148 sites by 350 rows) stand in four rows with 3.996 um channels and a 5 um ring, west tiles
in R0 and east tiles mirrored (MY), with a 65.976 um spine between the columns.

Signals use M1 to M7, with M6 and M7 only over the tiles, where the supply straps take about half
of M6 and a fifth of M7. M8 and M9 carry the cluster's supply straps, so the chip routes no signals
across the cluster on those layers. The cluster's routing
tracks repeat from its own south-west corner, so a chip route that reaches a cluster pin must use
the cluster's grid. Abutted copies meet pin to pin and need no route.

Pin map
-------

Every signal pin is listed in ``doc/cluster_pin_map.csv`` with its edge, layer, centre, the clock
it is timed against and its budgets in ``func`` and ``shift``. The map is generated from the
routed DEF by ``scripts/pin_map.py`` (``make pin-map``), and ``make handoff`` writes the same map
beside the views. Supply pins are left out.

=====  =====  ==============  ===================================================================
edge   pins   layers          contents
=====  =====  ==============  ===================================================================
west   560    M4              links ``west0`` to ``west3``, both networks, each beside its tile row
east   560    M4              links ``east0`` to ``east3``, both networks, each beside its tile row
north  856    M5, M7          links ``north0`` and ``north1`` over the tile columns (M5), and
                              ``pass_south_in`` and ``pass_north_out`` in the spine
south  1,042  M5, M7          links ``south0`` and ``south1`` (M5), ``pass_north_in`` and
                              ``pass_south_out``, and the stream, clock, reset and test ports
                              between the bus lanes
=====  =====  ==============  ===================================================================

Each link has 70 pins, with its clock pin centred in its data pins. A west pin stands at the y of
its partner on the east edge (a west ``rx`` pin at the y of the east ``tx`` pin of the same link
and bit), and a north pin at the x of its partner on the south edge. On the east edge the ring
wires jog between each tile's pin rows and the edge pins, because the mirrored tile has its
``rx`` pins where the west tile has them. Each bus bit enters one edge at the x where it leaves
the other, alternately on M5 and M7, so the bus runs straight through a column of clusters.
``make drop-in`` places copies of the cluster abstract beside and above each other and checks
every pair, then times the abutted links and the bus with the clusters' own timing views.

Port budgets
------------

===================================  =============================  ===============  ================  ===============
ports                                against                        func, in         func, out         shift
===================================  =============================  ===============  ================  ===============
``*_rx_data``, ``*_rx_valid``        ``*_rx_clk`` at the pin        0 to 0.5 ns                        bounded, 1.0 ns
``*_tx_data``, ``*_tx_valid``        ``*_tx_clk`` at the pin                         0 to 0.75 ns      0 to 2.0 ns
``pass_*``                           ``clk_fabric``, mean arrival   0 to 0.5 ns      0 to 0.5 ns       0 to 2.0 ns
``s_axis_*``, ``m_axis_*``           ``clk_fabric``, mean arrival   0 to 0.45 ns     0 to 0.45 ns      0 to 2.0 ns
``scan_in``, ``scan_out``            ``clk_cluster``, mean arrival  bounded, 1.0 ns  bounded, 1.0 ns   0 to 2.0 ns
``*_tx_full``, ``*_rx_full``         asynchronous                   0.25 ns to tile  0.65 ns from the  0 to 2.0 ns
                                                                                     tile's register
``rst_cluster_n``, ``rst_fabric_n``  asynchronous                   bounded, 1.0 ns                    0 to 2.0 ns
===================================  =============================  ===============  ================  ===============

``clk_cluster`` runs at 1.25 ns in ``func`` and 5.0 ns in ``shift``, ``clk_fabric`` at 1.0 ns,
and each ``*_rx_clk`` at 1.25 ns. Each ``*_tx_clk`` is generated from ``clk_cluster``.
``test_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in ``shift``. The tile's own
budgets are in *Tile port budgets*.

Abutted links
~~~~~~~~~~~~~

A link between two clusters is timed against its forwarded clock at the pins. The sending
cluster's data lies within 500 ps of its ``tx_clk`` (output delay 750 ps), and the receiving
cluster accepts data up to 500 ps after its ``rx_clk`` (input delay 500 ps). The two delays add
to 1,250 ps, exactly the period, so the link closes with the pins abutted, and any wire between
two clusters must carry data and clock as a matched bundle.

``full`` is asynchronous at both ends. Each cluster's share of the 2.5 ns flat bound is 1.25 ns,
and the cluster's own budgets use at most 1.15 ns of it, which leaves about 0.1 ns for a wire
between two clusters. A neighbor sending at 800 MHz into a tile at divide-by-4 is the case that
sizes ``full``.

Pass-through bus
~~~~~~~~~~~~~~~~

The bus has 500 ps in and 500 ps out at each edge on ``clk_fabric``. Two abutted clusters add to
1.0 ns, one fabric period, between the last station of one and the first station of the next, so
the skew of ``clk_fabric`` between two clusters is closed by the chip. Edge to edge the bus takes
three fabric cycles.

Clocks, resets and test
-----------------------

=======================================  =========================================
ports                                    notes
=======================================  =========================================
``clk_cluster``                          800 MHz in ``func``, 200 MHz in ``shift``
``clk_fabric``                           1.0 GHz, asynchronous to ``clk_cluster``
``rst_cluster_n``, ``rst_fabric_n``      asynchronous, active low, each alone
``test_mode``, ``scan_en``               static, and shift enable
``scan_in[23:0]``, ``scan_out[23:0]``    2.0 ns in and out in ``shift``
=======================================  =========================================

All of these stand on the south edge in the spine. Each cluster's ``clk_cluster`` may differ from
its neighbors' in frequency and phase, since every link is asynchronous. Either reset may be
asserted alone. A reset of one clock domain drops the words in the crossing FIFOs and nothing
else, and no port accepts a transfer while the logic behind it is in reset. The rules and the
minimum pulse widths are given in *Ottawa-DSPC interface* (Resets). Scan chains 2n and 2n+1
belong to tile index n (0 to 3 west, 4 to 7 east) and chains 16 to 23 to the spine, each on its
own port pair, at most 1,500 flops a chain.

Supply
------

The cluster has one supply (VDD, VSS), fed from the chip's bumps at a 50 um pitch. A bump's 16
um pad lands on the M9 straps beneath it, and those crossings are the cluster's feed points
(``signoff/cluster_feed_points.toml``, generated by ``flow/cluster/feed_points.tcl``). The bump
phase is a hand-off assumption: VDD bumps stand at 12.5 + 50i um and VSS bumps at 37.5 + 50i um
from the cluster's south-west corner, in both x and y. No bump row or column then falls on the
cluster's edge, and each rail has 32 whole pads over the cluster. A chip whose bumps have another
phase against the cluster must repeat the cluster's drop analysis.

Of the 3% static drop allowed from the feed points to any cell, the cluster takes 2.0% and each
tile 1.0%. The drop from the package to the bumps is the chip's.

Estimates
---------

The kit's memories (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeregfile_32x46`` and
``fakeregfile_64x64``) have a typical timing view only, which is derated by 10% at the slow and
fast corners, and no layout. Every timing figure on a path through a memory, and the tile views'
arcs that include one, are therefore estimates. So are power and static drop, which take the
memories' power from the requirements' figures and each tile's current from the tile's own
sustained-workload run (27.2 mW a tile). The memories' metal is their LEF pins and obstructions
alone, so the DRC figures do not cover what a memory's layout would add.
