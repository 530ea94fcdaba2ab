Flat timing, IR sum and targets on the routed cluster
=====================================================

The three checks of the project's own (``make flat-timing``, ``make ir-sum`` and ``make
targets``) were run on the tile as signed off and on the first routed cluster. The tile's
netlist and parasitics came from its sign-off run. The cluster has no sign-off run yet, so its
routed netlist (``build/cluster/final.v``) and the router's own extraction
(``build/cluster/final.spef``) stood in for sign-off's files:

.. code-block:: text

   make flat-timing FLAT_CLUSTER_NETLIST=build/cluster/final.v FLAT_CLUSTER_PARASITICS=build/checks/interim

ASAP7 has one set of wire values, so the same SPEF served both corners. The ten sessions (four
switch sides in ``func`` and one ``shift`` session at each of SS and FF) took 2.5 minutes.

Flat timing
-----------

Every tile copy and the spine meet setup and hold in ``func`` at both corners. The port
budgets hold everywhere except on the gateway's links to the upper two tile rows, and the
``full`` sums stay far inside 2.5 ns.

================  ==============  =============  =======================================
session           setup (ps)      hold (ps)      failing rows
================  ==============  =============  =======================================
func SS, 4 sides  +19.1           +11.3          33 receive bits of the gateway links
func FF, 4 sides  +211.0          +7.7           none
shift SS          +242.0          -255.9         fabric reset synchronizer
shift FF          +349.6          -220.9         fabric reset synchronizer
================  ==============  =============  =======================================

============================  =========  ========  =========================================
link class                    worst sum  bound     link
============================  =========  ========  =========================================
tile to tile, in a column     424.2 ps   2500 ps   u_tile_w1 from u_tile_w2, network 1
tile to tile, across spine    765.6 ps   2500 ps   u_tile_e0 from u_tile_w0, network 1
gateway to tile               832.7 ps   2500 ps   u_tile_e3 from gateway link 7
tile to gateway               934.3 ps   2500 ps   gateway link 7 from u_tile_e3
============================  =========  ========  =========================================

The data of the gateway's network 2 links reaches the tiles of rows 2 and 3 later than the
tile's 550 ps receive budget allows, although the hops themselves still meet setup:

.. code-block:: text

   port  *_net2_rx_data max  609.1  <= 550  FAIL  func SS spine  u_tile_e3/spine_net2_rx_data[11]
   port  *_net2_rx_data max  598.6  <= 550  FAIL  func SS spine  u_tile_e2/spine_net2_rx_data[6]
   port  *_net2_rx_data max  574.8  <= 550  FAIL  func SS spine  u_tile_w2/spine_net2_rx_data[31]
   port  *_net2_rx_data max  572.9  <= 550  FAIL  func SS spine  u_tile_w3/spine_net2_rx_data[14]

Rows 0 and 1 stay within 254 ps and 498 ps. These are the long gateway links that the plan asks to
route with data and clock as one bundle. The cluster's wires to rows 2 and 3 must bring the data
within 550 ps of the link clock at the tile pin.

In ``shift`` the fabric reset port misses hold by 256 ps at the first stage of its synchronizer
in the spine. The port's input delay counts from the register nearest the mean arrival of
``clk_cluster``, and in a flat netlist that mean takes in the tiles' registers, so the reference
lies 280 ps earlier than the synchronizer's clock behind the fabric clock mux. The cluster's own
sign-off counts the mean over the spine's registers only and may not see this miss. The shift
constraints keep a hold check on both reset ports, where ``func`` has none.

Three translations of the levels' constraints were needed before the flat run measured the
design and not the constraints. Each level's bound on a scan input or a ``full`` wire ends at
a tile pin, which is no endpoint in a flat netlist, so the script adds both levels' shares. The
first pass on the routed cluster showed them:

=========================================  ===========  ===========
row                                        first pass   final
=========================================  ===========  ===========
setup, scan input into u_tile_w2 (func)    -29.3 ps     met (1650 ps bound)
hold, tile ``full`` synchronizers (shift)  -109.0 ps    no check, as in the tile
unannotated drivers                        421          0 loaded
=========================================  ===========  ===========

The 421 drivers (unused full-adder carries and 64x64 read bits) have no load and so no wire.

IR sum
------

``make ir-sum`` fails. The tile's sign-off report holds no drop while its ``ir`` check waits
for the workload, and the cluster's report has no ``ir`` check yet:

.. code-block:: text

   tile: no drop figure (ir is open: the design's bench needs "top" and "files"; ...)
   cluster: the report has no ir check

Targets
-------

``make targets`` passes on the tile's final layout and the routed cluster.

==================  =================  =====================  ======
target              measured           bound                  result
==================  =================  =====================  ======
cells               182,238            about 209,000          87%
macros              8 x 5 + 2 = 42     exactly 42             pass
SLVT share          10.6% (tile 11.0,  at most 28%            pass
                    spine 9.6)
start utilization   53.0% (tile)       50% to 56%             pass
channels            4.02 um at most    at most 10 um          pass
outline             219.564 x 439.020  1:1.8 to 1:2.2         pass
                    um, 1:2.000
pass-through        2 registers on     exactly 2              pass
                    all 576 bits
==================  =================  =====================  ======

At the tile's port registers the clock arrives between 214.8 and 248.5 ps at SS (33.8 ps spread
over 2,171 registers) and between 116.6 and 134.2 ps at FF (17.6 ps). The link clocks reach
their 96 write-side registers within 4.5 ps at SS and 2.1 ps at FF.

Each check was seen to fail on a bad input, none of which is kept. Flat timing failed on the
cluster netlist that sign-off has not yet written. The IR sum failed on two report files written
by hand with drops of 1.4% and 1.7% on VDD, over the tile's share and 3.1% in sum. The targets
failed on a copy of the cluster DEF with ``u_tile_w1`` moved up by 7 um, which opened a 10.97 um
channel.

Not checked
-----------

The cluster's sign-off parasitics, the typical corner, and the ``full`` sums of the edge links,
whose far ends lie in the neighboring clusters. Port budgets are compared in ``func`` only,
where the tile's constraints give them. A budget is measured at the tile's port buffers, so the
short wire between a buffer and its pin is counted on the cluster's side.
