Project checks on the signed-off layouts
========================================

The project's own checks were run on the tile of run tile_signoff_5 (SIGNOFF PASS, commit 09f60b1)
and on the cluster of run cluster_signoff_1, whose netlist and parasitics come from that whole run
and whose power comes from the separate run cluster_power_1.

.. code-block:: text

   make flat-timing FLAT_CLUSTER=build/signoff/cluster_1
   make targets FLAT_CLUSTER=build/signoff/cluster_1
   make ir-sum FLAT_CLUSTER=build/signoff/cluster_power_1
   make scan-shift-routed four-state-routed

Flat timing
-----------

All eight tile copies and the spine meet setup and hold in ``func`` at SS and FF. The fabric reset's
hold miss of the interim run (-256 ps) is gone on the final layout. Three kinds of row fail:

.. code-block:: text

   func SS south  port  *_net2_rx_data max  619.9  <= 550  u_tile_e0/south_net2_rx_data[2]
   func SS south  port  *_net2_rx_data min  -30.1  >= -20  u_tile_w0/south_net2_rx_data[11]
   func SS spine  port  *_net2_rx_data max  611.9  <= 550  u_tile_w2/spine_net2_rx_data[29]
   shift SS       hold  clock clk_cluster   -9.1   >= 0    u_pass_north_station_1.data_out[254]$_DFF_P_/D

The gateway's network-2 data to rows 2 and 3 and the south-edge network-2 inputs of w0 and e0 reach
the tile pins later than the tile's 550 ps receive budget allows. Setup on these hops still holds,
so the miss is against the one set of tile budgets and not against the clock. The shift hold miss
is the bus input that the cluster's own sign-off reports at -30.7 ps.

===============================  =========  ========
``full`` path class              worst sum  bound
===============================  =========  ========
tile to tile, in a column        363.7 ps   2500 ps
tile to tile, across the spine   584.6 ps   2500 ps
gateway to tile                  762.7 ps   2500 ps
tile to gateway                  974.9 ps   2500 ps
===============================  =========  ========

Targets, scan and four-state runs
---------------------------------

=====================  =============================================  ==========
target                 measured                                       result
=====================  =============================================  ==========
cells, both levels     186,161 (8 x 15,913 + 58,857), 89% of 209,000  reported
SRAM macros            42                                             pass
SLVT share             11.3% (tile 11.5%, spine 10.7%)                pass
tile start             52.6% utilization                              pass
channels               4.02 um at most                                pass
outline                219.564 x 439.020 um, 1:2.000                  pass
pass-through           two registers on each of 576 bits              pass
tile port registers    21.1 ps spread at SS, 16.3 ps at FF            reported
scan shift, routed     2 tile chains, 24 cluster chains               pass
four-state, routed     four starts from unknown state                 pass
=====================  =============================================  ==========

The four-state check first failed on the routed netlists: every tile's ``rx_full`` was unknown at
cluster cycle 16, because from an unknown start the tile clocks stay unknown until the gateway's
reset controller resets the dividers, 22 cycles after the request, and ``scan_out`` showed the
unknown last register of each chain. The window for ``rx_full`` now counts the dividers' reset
(40 cycles), and ``scan_out`` is not checked, since the interface leaves it undefined outside
shift in the netlist. Every control output is then known from the release of the 64-cycle reset on.

IR sum
------

.. code-block:: text

   cluster: VDD drops 2.624%, over its share of 2.0%
   VDD: 3.336% over 3.0%
   cluster: VSS drops 3.184%, over its share of 2.0%
   VSS: 3.719% over 3.0%
   IR SUM FAIL

The tile's share holds (0.71% on VDD, 0.54% on VSS). The cluster's drop is at the outbound stream
buffer, and the tiles drew no current in that run, so the real cluster figure is higher. The first
run of the script failed on its own consistency test, which compared the report's four-decimal
rail figures with the full-precision worst figure; it now allows 0.001 points.
