Project checks on the closed layouts
====================================

The project's own checks were run on the tile of run tile_signoff_9 (SIGNOFF PASS, commit 913967e)
and on the cluster layout of commit 264b3b7. The flat timing used the netlist and parasitics of the
stopped sign-off run at d5dd735, whose layout is that of 264b3b7 (the last change was to comments).

.. code-block:: text

   make flat-timing
   make targets
   make ir-sum
   make scan-shift-routed four-state-routed
   make cells-by-class

Flat timing
-----------

Every session meets setup, every ``full`` sum is within its bound, and every tile port is within
its budget in all eight placements but two. The misses:

.. code-block:: text

   hold  clock clk_cluster       -141.8  >= 0    shift SS   pass_south_out[162]
   hold  clock clk_cluster        -89.8  >= 0    shift FF   pass_south_out[51]
   hold  placement u_tile_e2      -40.2  >= 0    shift FF   u_tile_e2/g_network[1].u_rx.g_regfile_storage.u_storage.u_macro/wdata_in[28]
   hold  placement u_tile_w1      -14.1  >= 0    shift SS   u_tile_w1/g_network[1].u_rx.write_pointer_gray[2]$_DFFE_PP0P_/D
   port  *_net1_rx_data max       583.4  <= 550  func SS south  u_tile_w0/south_net1_rx_data[18]
   port  *_net2_rx_data max       553.8  <= 550  func SS south  u_tile_e0/south_net2_rx_data[29]

The bus outputs' shift hold is taken against the mean clock arrival of all registers, and in a
flat netlist that mean counts the tiles' 17,464 registers, which stand after the spine's. The
reference register of the failing path is a memory clock inside u_tile_w1 at 771 ps, where the
cluster's own analysis, with the tiles as views, takes a spine register about 100 ps earlier, so the
outputs that the cluster's run passes miss here. The network-2 write sides of the tiles miss shift
hold by up to 40 ps in the flat netlist and pass by 6.4 ps in the tile's own run. Their clocks enter
the tiles through the cluster's clock delay buffers, whose slew and the tiles' spread at that pin
differ from the tile's own constraints; that cause was not measured. The south-edge inputs of w0
and e0 arrive 583.4 and 553.8 ps after their clock at the tile pin, against 550 ps: the data from a
south port takes two repair buffers to drive the tile's 29.6 fF south pin, whose wire runs across
the memories, and the clock one BUFx6f. A layout of the tile with its south input buffers above the
memories too (a trial, not signed off) brings those pins to 24.5 fF and its own slack from +22.0 to
+41.3 ps.

===============================  =========  ========
``full`` path class              worst sum  bound
===============================  =========  ========
tile to tile, in a column        689.5 ps   2500 ps
tile to tile, across the spine   475.8 ps   2500 ps
gateway to tile                  365.1 ps   2500 ps
tile to gateway                  320.3 ps   2500 ps
===============================  =========  ========

Targets, scan, four-state and IR sum
------------------------------------

=====================  =============================================  ==========
target                 measured                                       result
=====================  =============================================  ==========
cells, both levels     184,098 (8 x 15,629 + 59,066)                  reported
SRAM macros            42                                             pass
SLVT share             8.7%                                           pass
tile start             52.2% utilization                              pass
channels               3.996 um                                       pass
outline                200 x 400 um, 1:2.000                          pass
pass-through           two registers on each of 576 bits              pass
scan shift, routed     2 tile chains, 24 cluster chains               pass
four-state, routed     four starts from unknown state                 pass
IR sum, VDD            0.502% + 1.437% = 1.938% against 3%            pass
IR sum, VSS            0.864% + 1.759% = 2.624% against 3%            pass
=====================  =============================================  ==========

The targets, scan and four-state runs were made on the cluster layout of 204861f, before the last
change of the cluster's constraints, and were not repeated on 264b3b7; the cell count is that of
264b3b7 (``make cells-by-class``). The IR sum used the reports of tile_signoff_9 and
cluster_signoff_4. The drop-in check was not rerun.
