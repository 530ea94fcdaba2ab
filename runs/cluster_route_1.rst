Cluster scan, clock trees and routing
=====================================

The spine's 8,234 flops are rebuilt as SDFH scan flops after the floorplan and stitched by location
after global placement. Each clock tree's flops are ordered along bands of ten rows, and the trees
follow one another from south to north. The order is cut into eight chains on scan ports 16 to 23,
and a low-transparent latch (DLLx1) is placed wherever a chain passes from one tree to another. The
eight tiles' chains run from scan_in[2n] and scan_in[2n+1] through the tile to the scan outputs of
the same index.

.. code-block:: text

   clock tree clk_cluster: 2830 scan flops
   clock tree u_gateway.g_link\[0\].u_receiver.u_write_clock_mux.u_mux: 512 scan flops
   clock tree u_fabric_clock_mux.u_mux: 1308 scan flops
   scan chain 16: 1030 flops, 2 lockup latches
   scan chain 23: 1024 flops, 0 lockup latches
   lockup latches: 9

Traced through the tile's routed netlist, all 24 chains reach their scan outputs and every scan
flop (25,602 with the tiles') is on one chain, and the floorplan check (``make cluster-targets``)
passes every target.

Receive clocks against the others
---------------------------------

The first clock tree run inserted 10,370 hold buffers and stopped at the buffer limit, with setup
at -222 ps. Its worst paths were not real:

.. code-block:: text

   Startpoint: north1_net1_rx_data[23] (input port clocked by north1_net1_rx_clk)
   Endpoint: u_tile_e3 (rising edge-triggered flip-flop clocked by clk_cluster)
           -315.35   slack (VIOLATED)
   The worst path runs from u_tile_e0/clk to u_tile_w0/spine_net1_rx_valid, with slack -222.125.
   It needs a period of 1472.125 of west0_net1_rx_clk.

The tile's views time each side's inputs against every side's receive clock and the tile clock.
The switch never selects them together, and no path of the cluster crosses between a receive
clock and another clock, so each such pair is now bounded at one period and has no hold check.
The same run then needed 4,017 hold buffers and met setup by 1.4 ps.

Shift
-----

The first routed layout met func at both corners, and the timing groups of sign-off
(``--only parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) failed in shift:

.. code-block:: text

   fail hold/shift/SS: -0.20944 ns (at least 0), rst_fabric_n to u_gateway.u_fabric_reset_sync.stage_1$_DFF_P_/D; 645 of 18865 endpoints miss
   fail output_hold/shift/SS: -0.1473 ns (at least 0), clk_cluster to north1_net2_tx_clk; 332 of 1506 endpoints miss
   fail slew/func/SS: 2 pins over; worst clkbuf_0__09875_/A 0.3845 ns (at most 0.32)

Three causes were found and mended.

* The tree is built in func, where the fabric mux's clk_cluster input is held off. The tree
  reached it from a deep leaf, and the fabric registers came 230 ps after the spine's in shift.
  That input now comes from a buffer on the clock port, and a shift stage adds buffers in front of
  it until the fabric domain's mean arrival is within a buffer of the other registers' (187 ps
  early with none, 4.5 ps with 8 on one placement, 13 ps late with 1 on the final one).
* The forwarded clock ports were data outputs in shift. They are generated clocks there too.
* Link data and valid inputs reach only the tiles' receive FIFOs and data pins that shift does not
  load, while the views time them against the tile clock, 250 ps after the spine's mean. Their
  hold is not checked in shift.

A trial that built the tree in shift was dropped. With copies of the clock muxes, clk_fabric
reached them over data buffers (a worst stream-port path of -96 ps in func). Without copies the
spine's skew grew to 450 ps and shift hold needed 4,585 buffers with rows full. The long wire from
the fabric mux at the south edge to its tree's root, which broke the slew limit, is now buffered
when the tree is built.

After the first whole sign-off, 105 bus inputs still missed hold in shift by up to 31 ps (see the
record of that run). Two changes to the shift stage were tried and dropped. Leaving the fabric
domain 10 ps early instead of 13 ps late cost the stream inputs into the inbound buffer's memory
more hold buffers, and func setup there fell to -26 ps in the router's estimate. Repairing the bus
inputs against an input 30 ps earlier put their hold buffers beside the port buffers at the south
edge, and detailed routing ended with 4,284 violations, shorts on pass_north_in among them. The
stage is as it was, and the flow rebuilds the signed-off layout exactly (the routed DEF is the same
file).

A gateway fence at 40% density, tried to give the hold buffers room, made routing worse. Electrical
repair on the global routes inserted 41,612 buffers for long wires and detailed routing ended with
10,592 violations. At 55% the same repair inserted 12,346 buffers and routing ended clean.

Results
-------

Slack is the router's own extraction with both corners in one session, and shift hold is
sign-off's. The record of the first whole sign-off has the rest of sign-off's figures.

===================================  =======================  =======================
figure                               first routed layout      final layout
===================================  =======================  =======================
setup SS, clk_cluster / clk_fabric   +14.1 / +15.4 ps         +72.2 / -5.2 ps
hold SS, clk_cluster / clk_fabric    +11.3 / +32.4 ps         +30.7 / +29.7 ps
hold FF, clk_cluster / clk_fabric    +9.0 / +10.5 ps          +9.3 / +9.7 ps
shift hold at sign-off, SS           -209 ps, 645 endpoints   -31 ps, 105 endpoints
hold buffers                         about 6,500              7,173
global route overflow                0                        0
router violations                    0                        0
antenna violations                   0                        0
standard cells (no fill or taps)                              58,857
SLVT share of cells                                           10.7%
===================================  =======================  =======================

The router's estimate left one miss, s_axis_tvalid into the inbound buffer's write enable at SS
(-5.2 ps), whose path carries twelve hold buffers for the macro's hold. Sign-off reads that path at
+17.5 ps. The clock skew that
the router reports for clk_cluster (707 ps) is between the receive FIFOs' storage, written on the
tiles' forwarded clocks, and the read registers, which is a crossing of the FIFO.
