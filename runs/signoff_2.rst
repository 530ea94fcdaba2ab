signoff_2: every level and every project check passes, the drop-in with the chip's channel included
=====================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a clean clone of commit 713e151 with an
empty build folder, beside the locked limits (the lock check compared them and passed). It rebuilt
both levels from RTL to GDS, signed off the tile (run tile_signoff_11) and the cluster (run
cluster_signoff_6), and ran every project check in ``SIGNOFF_TARGETS``; every step passed and make
exited 0 after 159 minutes (four threads for each sign-off, the eight bump phase runs side by side
on one thread each). The design is that of release 1.0 (85bf76c); the changes since are the chip
floorplan's checks and records, and the feed point generator, which moved out of the floorplan
stage and changed no database. Every sign-off figure equals run signoff_1's, and runs/signoff.csv,
which ``--record`` rewrote, came out unchanged.

Results
-------

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS floorplan and scan targets of the tile: 0 failed
   (tile equivalence) Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS floorplan and scan targets of the cluster: 0 failed
   FEED POINTS PASS: hand-off phase and 8 bounding phases current
   IR SUM PASS (at each of the eight bump phases, and at the hand-off phase)
   FLAT TIMING PASS
   TARGETS PASS
   seed 4: dspc_reset_x_tb: passed, 9385 samples, fabric phase 690 ps, release at cluster cycle 64
   dspc_scan_shift_tb: passed, 24 chains, 1094 shift cycles, 678 output bits checked
   PIN MAP PASS: build/handoff/cluster/dspc_cluster_pins.csv equals doc/cluster_pin_map.csv
   DROP-IN PASS

``record`` is not applicable because the run wrote its figures to runs/signoff.csv.

=============================  ===================  ===================
figure                         tile_signoff_11      cluster_signoff_6
=============================  ===================  ===================
setup slack, SS                +28.4 ps             +74.9 ps
hold slack, FF                 +7.9 ps              +9.4 ps
static drop VDD, VSS           0.50%, 0.86%         1.44%, 1.76% (hand-off phase)
clock slew, TT                                      58.1 ps (limit 60)
``clk_fabric`` port skew                            26.5 ps (FF)
power                          27.20 mW             251.05 mW
cell area                      2,214.6 um2          7,084.2 um2
placed cells (targets check)   15,624               52,128
=============================  ===================  ===================

Flat timing passed in all ten sessions: setup +64.9 ps in the tiles and +62.7 ps in the spine,
hold +7.9 ps and +9.4 ps, the worst link input 546.5 ps against 550 ps at the tile pin, and the
worst ``full`` sum inside the cluster 588.2 ps (tile to tile in a column) against 2.5 ns. The
targets check: 177,120 cells (8 x 15,624 + 52,128), 42 macros, SLVT 8.7%, tile start utilization
52.2%, channels 3.996 um, outline 1:2.000, pass-through two registers a direction.

Drop at the bump phases
-----------------------

The sign-off command's grid, power and ir checks at each phase (variants ``cluster-yD``), each
summed with the tile's 0.501% (VDD) and 0.864% (VSS):

=======================  ===========================  ===========================  =========
bumps moved up           VDD, cluster (worst point)   VSS, cluster (worst point)   sum
=======================  ===========================  ===========================  =========
0, hand-off              1.436% (u_tile_e2)           1.759% (u_tile_w0)           2.623%
8.08 um                  1.684% (u_tile_e1)           1.645% (spine, y = 9.2)      2.509%
10.58 um                 1.611% (u_tile_e1)           1.814% (spine, y = 9.2)      2.679%
13.08 um                 1.712% (u_tile_e1)           1.391% (u_tile_w0)           2.256%
15.58 um                 1.615% (u_tile_e1)           1.524% (u_tile_w3)           2.389%
33.08 um                 1.760% (spine, y = 8.9)      1.806% (u_tile_w3)           2.670%
35.58 um                 1.167% (spine, y = 8.9)      1.908% (u_tile_w2)           2.773%
38.08 um                 1.200% (spine, y = 8.9)      1.820% (u_tile_w2)           2.685%
40.58 um                 1.163% (u_tile_e1)           1.920% (u_tile_w0)           2.784%
=======================  ===========================  ===========================  =========

The sum is the larger of the two rails' sums. The worst phase is 40.58 um: VSS 1.920% against
2.0%, 2.784% with the tile against 3%.

Drop-in
-------

.. code-block:: text

   pass  beside: 560 pin pairs between the east and west edges, no gap
   note  channel: least 19 rows (5.13 um) for the escape of 186 pins on M4 and M6; greatest 119 rows
         (32.13 um), where pass_south_out[136] on M5 reaches 10 fF with pass_south_in[136] (32.3 um of wire)
   pass  above, channel 19 rows (5.13 um): 856 pin pairs across it, 186 pins facing it
   pass  above, channel 119 rows (32.13 um): 856 pin pairs across it, 186 pins facing it
   pass  chip boundary: ties on the west and east, media engines on the north and south
   pass  bumps: the width of 200.000 um is 4 pitches, so every column sees the bumps at one phase in x
   note  IR: the worst phase is cluster-y40.58, VSS at 1.920% (2.784% with the tile)
   note  bus: the fabric clock of two abutted clusters may differ by up to 143.7 ps (least setup
         +366.1 ps at SS with 119 rows, least hold +143.7 ps at FF with 19 rows)
   pass  24 full loops with the channel at 19 rows, ...; worst 753.5 ps, south0_net1 to north0_net1
   pass  24 full loops with the channel at 119 rows, ...; worst 758.0 ps, south0_net1 to north0_net1
   DROP-IN PASS

Every link and bus group closed at SS, TT and FF beside each other and at both channel heights,
with the margins of run handoff_4 (integration notes, Chip floorplan).
