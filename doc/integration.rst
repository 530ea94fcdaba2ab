Ottawa-DSPC integration notes
=============================

The cluster (``dspc_cluster``) is a 200 x 400 um block that drops into the chip floorplan
unchanged. The core inside the die holds 1,473 rows of 0.27 um and 3,667 sites of 0.054 um, inset
by 4 rows and 18 sites from each edge, so no supply shape of the cluster reaches its edge. The
tiles (``dspc_tile``, 61.992 x 94.5 um, 1,148 sites by 350 rows) stand in four rows with 3.996 um
channels and a 5 um ring, west tiles in R0 and east tiles mirrored (MY), with a 65.976 um spine
between the columns.

Signals use M1 to M7, with M6 and M7 only over the tiles, where the supply straps take about half
of M6 and a fifth of M7. M8 and M9 carry the cluster's supply straps, so the chip routes no signals
across the cluster on those layers. The cluster's routing tracks repeat from its own south-west
corner, so a chip route that reaches a cluster pin must use the cluster's grid.

Chip floorplan
--------------

The requirements place the stream ports, clocks, resets and scan on the south edge and links and
the pass-through bus on both the north and the south edge, and they do not give the chip's
floorplan. The cluster is handed off for the following floorplan, which changes no RTL, floorplan
or pin of the cluster.

* Rows. Clusters abut east to west with no gap, each west link meeting its neighbour's east link
  pin to pin on M4. The width of 200 um is four bump pitches, so every column sees the bumps at
  the same phase in x.
* Channel. Every cluster's south edge faces a horizontal channel of the chip that runs the length
  of the row and carries the chip's stream, clock, reset and test wiring to the 186 pins between
  the bus lanes at the spine. The bottom row's channel lies between it and the south media
  engines. The top row's north links and bus meet the north media engines at the same x and
  layer.
* Crossings. North-south links and the bus cross the channel straight, as wires at each pin's own
  x and layer (M5 or M7) with no cell. A link's data, valid and forwarded clock cross as one
  matched bundle, with ``full`` beside them. The M5 pitch (0.048 um) does not divide 200 um
  (4,166.7 pitches), so the chip's own M5 tracks stand 16 or 32 nm off the pins of two columns in
  three; the crossings and the channel's wiring use the track grid of the cluster they reach, which
  repeats from that cluster's south-west corner.
* Boundary. A cluster on the chip's west or east boundary has links with no partner. Their
  receive inputs are tied low (``*_rx_clk``, ``*_rx_valid``, ``*_rx_data``), so the receiver sees
  an idle link with a stopped clock, and ``*_tx_full`` is tied high, so the sender sees a full
  receiver and never sends; the outputs (``*_tx_clk``, ``*_tx_valid``, ``*_tx_data``,
  ``*_rx_full``) are left open. The programs never select such a direction in a switch.

Channel height
~~~~~~~~~~~~~~

The chip sets the channel's height, since the row's through wiring decides it. The cluster's
figures cover any height between the two below, and ``make drop-in`` checks both.

* Least: 19 rows (5.13 um). The 186 pins (93 on M5, 93 on M7, between x = 87.0 and 98.8 um)
  each drop into the channel at their own x and turn onto a horizontal track of their own, on M4
  (0.048 um pitch) or M6 (0.064 um), between and under the bus's crossing lanes, which stand at
  x = 86.4 um and below and at x = 113.5 um and above. A height H gives floor(H / 0.048) +
  floor(H / 0.064) tracks, 186 at 5.13 um and 181 at 18 rows (4.86 um). The row's through wiring
  to the next clusters comes on top of this.
* Greatest: 142 rows (38.34 um). A crossing wire loads its output with the wire and the
  partner's input, against the 10 fF that the outputs are signed off with. With the kit's
  figures for M5 (0.172 fF/um, 19.3 ohm/um) and M7 (0.147 fF/um, 12.5 ohm/um) and the largest
  input capacitance of each partner pin over SS, TT and FF in the cluster's views, the first
  output to reach 10 fF is ``pass_south_out[138]`` on M5, with its partner ``pass_south_in[138]``,
  at 38.4 um of wire. The links and the bus close at both heights (below).

Timing across the channel
~~~~~~~~~~~~~~~~~~~~~~~~~

``make drop-in`` times two copies beside each other and two above each other with the channel's
wire on every crossing, as a distributed RC of the pin's layer at the kit's figures, at SS, TT
and FF and at the least and greatest heights. In run signoff_4 (commit e4a5650):

=================  ======================  ===================  =================
placing            group                   setup, worst (SS)    hold, worst (FF)
=================  ======================  ===================  =================
beside, no gap     east to west links      +435.5 ps            +92.1 ps
beside, no gap     west to east links      +436.2 ps            +90.7 ps
above, 19 rows     north to south links    +431.9 ps            +94.5 ps
above, 19 rows     south to north links    +324.0 ps            +130.8 ps
above, 19 rows     ``pass_north_in``       +332.0 ps            +156.4 ps
above, 19 rows     ``pass_south_in``       +350.0 ps            +129.9 ps
above, 142 rows    north to south links    +429.0 ps            +95.5 ps
above, 142 rows    south to north links    +318.1 ps            +132.8 ps
above, 142 rows    ``pass_north_in``       +311.0 ps            +166.5 ps
above, 142 rows    ``pass_south_in``       +330.7 ps            +135.2 ps
=================  ======================  ===================  =================

The fabric clock skew that the chip may leave between two abutted clusters is the least margin of
the bus in either direction: a later clock in the upper cluster takes from the hold of the bus
that enters it and from the setup of the bus that leaves it. The least is the hold of ``pass_south_in`` at
FF with the least height, +129.9 ps, against a least setup of +311.0 ps, so the chip may leave up
to 129 ps of ``clk_fabric`` skew between two abutted clusters in either direction.

``full`` is asynchronous at both ends, and the loop of a link between two clusters (forwarded
clock from the sending tile's clock gate to the receiving write side, ``full`` from the receiving
tile's register to the sender's first synchronizer stage) must stay within 2.5 ns. Each cluster's
own segments take at most 1.15 ns, which leaves 0.2 ns for the two crossings. The check sums, for
every east-west and north-south link, the sending cluster's segments and the receiving cluster's
segments as the flat timing measures them at the edge ports with the outputs loaded at 10 fF,
and both crossings as the wire's delay into the partner pin. In run signoff_4 every one of the
24 loops (16 east-west, 8 north-south) closes with more than 1.7 ns to spare. The worst is
``south1_net2`` into ``north1_net2`` across the channel: 270.4 ps in the sending cluster, 454.3 ps
in the receiving one, and 0.3 ps of crossings at 19 rows or 6.5 ps at 142 rows, 725.0 and
731.2 ps in all. Each cluster's part stays under 460 ps against its 1.15 ns.

Pin map
-------

Every signal pin is listed in ``doc/cluster_pin_map.csv`` with its edge, layer and centre, and for
``func`` and ``shift`` each with how it is timed, the clock and reference it is timed against and
its budgets. The map is generated from the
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
``make drop-in`` places copies of the cluster abstract beside each other and above each other
across the channel and checks every pair, then times the links and the bus with the clusters' own
timing views and the channel's wire.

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
``test_mode`` and ``scan_en`` are held at 0 in ``func`` and at 1 in ``shift``. In ``shift`` every
other port but the link inputs, the resets and ``full`` flags included, is timed against the mean
arrival of ``clk_cluster``. The tile's views are written in ``func`` and cannot time a link input's
hold in ``shift``, so the cluster's constraints bound the link inputs there as asynchronous, which
departs from the 0 to 2.0 ns of every other port. Flat timing, with the tiles' netlists, times them
to 0 to 2.0 ns against the receive FIFOs that ``shift`` clocks, and they meet it. The tile's own
budgets are in *Tile port budgets*.

Links between clusters
~~~~~~~~~~~~~~~~~~~~~~

A link between two clusters is timed against its forwarded clock at the pins. The sending
cluster's data lies within 500 ps of its ``tx_clk`` (output delay 750 ps), and the receiving
cluster accepts data up to 500 ps after its ``rx_clk`` (input delay 500 ps). The two delays add
to 1,250 ps, exactly the period, so the link closes only if the wire between two clusters carries
data and clock as a matched bundle: beside each other the pins abut, and across the channel the
bundle's wires have the one length of the channel's height on one layer.

``full`` is asynchronous at both ends (*Chip floorplan*, Timing across the channel). A neighbour
sending at 800 MHz into a tile at divide-by-4 is the case that sizes ``full``.

Pass-through bus
~~~~~~~~~~~~~~~~

The bus has 500 ps in and 500 ps out at each edge on ``clk_fabric``. Two clusters add to 1.0 ns,
one fabric period, between the last station of one and the first station of the next, with the
channel's wire between them. Edge to edge the bus takes three fabric cycles.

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

All of these stand on the south edge in the spine. Every cluster's ``clk_cluster`` runs at
800 MHz, and neighbours differ in phase and drift only. The links are asynchronous, but their
margins hold only for senders no slower than divide-by-4 of 800 MHz into receivers at 800 MHz
(*Ottawa-DSPC plan*, Link flow control and Reset and select margins), and a neighbour that sends
every 10 ns loses its last word at a select change. Either reset may be asserted alone. A reset
of one clock domain drops the words in the crossing FIFOs and nothing else, and no port accepts a
transfer while the logic behind it is in reset. The rules and the minimum pulse widths are given
in *Ottawa-DSPC interface* (Resets). Scan chains 2n and 2n+1 belong to tile index n (0 to 3 west,
4 to 7 east) and chains 16 to 23 to the spine, each on its own port pair, at most 1,500 flops a
chain.

Supply
------

The cluster has one supply (VDD, VSS), fed from the chip's bumps at a 50 um pitch, VDD and VSS
on grids offset by half a pitch in x and in y. A bump's 16 um pad feeds the crossings of the
cluster's M9 and M8 straps of its rail that lie under it; a pad that lands only partly on the
cluster, at its north or south edge, feeds the crossings under the part that lands. Those
crossings are the cluster's feed points, generated from the cluster's straps by
``scripts/feed_points.py`` for a given bump phase (``make feed-points``).

Since the cluster is four pitches wide, every column sees one phase in x: VDD bump columns at
12.5 + 50i um and VSS columns at 37.5 + 50i um from the cluster's south-west corner. The phase in
y moves from row to row by the channel's height, so the cluster is signed off at every phase in
y. The feed points change only where a pad's edge passes an M8 strap's edge, which divides one
pitch into 20 sets for each rail. The rows of feed points move with the phase while the loads
stay put, and the drop at a load grows with its distance from the nearest feed point, so the
survey of ``make feed-points`` ranks the sets by the largest distance from a point to its nearest
feed point, in three regions where the drop peaks: the south edge strip (where the stream buffers
stand), the north edge strip, and the tiles' mid-height rows (along which each tile's 27.2 mW
enters). The distance is a proxy for the drop, not the drop, so the
survey names, for each rail and region, every set within 5% of the worst by that proxy: eight
phases, the bumps moved up by 8.08, 10.58, 13.08, 15.58, 33.08, 35.58, 38.08 and 40.58 um from
the hand-off phase (VDD rows at 12.5 + 50j um, VSS rows at 37.5 + 50j um). ``make
cluster-ir-phases`` runs the sign-off command's grid, power and drop checks at each, with the sum
with the tile's drop.

In run signoff_4 (commit e4a5650), with each tile's 27.2 mW and the tile's own drop of 0.50% (VDD)
and 0.86% (VSS):

==================================  ===============  ===============  ==============
bumps moved up, bounding            VDD, cluster     VSS, cluster     larger sum
==================================  ===============  ===============  ==============
0 (hand-off phase)                  1.44%            1.76%            2.62%
8.08 um (VDD, tiles)                1.69%            1.48%            2.35%
10.58 um (VSS, south edge)          1.61%            1.54%            2.40%
13.08 um (VDD, tiles)               1.71%            1.39%            2.26%
15.58 um (VSS, north edge)          1.62%            1.52%            2.39%
33.08 um (VDD, south edge)          1.36%            1.81%            2.67%
35.58 um (VSS, tiles)               1.16%            1.91%            2.77%
38.08 um (VDD, north edge)          1.20%            1.82%            2.69%
40.58 um (VSS, tiles)               1.16%            1.92%            2.79%
==================================  ===============  ===============  ==============

The worst phase is the bumps moved up by 40.58 um (VSS rows at 28.08 + 50j um), where the VSS
drop is 1.92% against the cluster's 2.0%, and the sum with the tile is 2.79% against 3%. The proxy
ranked that phase second for the tiles' rows, after 35.58 um (1.91%), which is why the survey
names every set near the worst. The grid holds at every phase, so it was not changed, and the bump
phase is no longer an assumption of the hand-off.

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
