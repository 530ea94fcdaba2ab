handoff_4: drop-in with the chip's channel, and the drop at the bounding bump phases
======================================================================================

The layouts of this run were built from committed files at 56a0cec (the design of release 1.0,
85bf76c, with the feed point generator moved out of the floorplan stage, which wrote a file and
changed no database), on four threads: tile and cluster through their hand-off views in about 15
minutes. The checks ran at 029d26f on that build. The sign-off command ran its corners,
parasitics, grid, power and ir checks on each level at the hand-off phase (``--only``, which
gives the netlists and parasitics that the flat timing reads), and its grid, power and ir checks
on the cluster at each bounding phase (``make cluster-ir-phases``, variants ``cluster-yD``). The
tile's drop came out at 0.50% (VDD) and 0.86% (VSS) and the cluster's power at 251.05 mW, as in
run signoff_1.

Feed point survey
-----------------

``make feed-points`` (``scripts/feed_points.py --survey``) found 20 feed point sets over one pitch
of the y phase for each rail. The first survey judged the edge strips alone and named four
phases (10.58, 15.58, 33.08, 38.08 um); at 38.08 um the worst VSS drop (1.82%) stood on a tile
(``u_tile_w2``), away from both edges, so the survey was extended to the tiles' mid-height rows,
which added 13.08 um (VDD) and 35.58 um (VSS). Two probes were then run beside the proxy's worst
for the tiles' VSS, at 36.83 um (the wider set next to it, 1.820%, the same set as 38.08 um and
the same figure) and at 40.58 um (the runner-up, 1.920%, worse than the 1.908% at 35.58 um), so
the distance proxy ranks the sets without ordering the drop. The survey now names every set
within 5% of a region's worst, which added 8.08 um and 40.58 um (713e151).

.. code-block:: text

   VDD worst at south: 53.68 um from (200.0, 0.0), phase moved 32.830 to 33.330 um
   VDD worst at north: 56.81 um from (200.0, 400.0), phase moved 37.830 to 38.330 um
   VDD worst at dspc_tile: 34.28 um from (194.008, 150.786), phase moved 12.830 to 13.330 um
   VDD near the worst at dspc_tile: 33.02 um, phase moved 7.830 to 8.330 um
   VDD near the worst at dspc_tile: 32.65 um, phase moved 8.330 to 12.830 um
   VSS worst at south: 54.83 um from (0.0, 0.0), phase moved 10.330 to 10.830 um
   VSS worst at north: 53.87 um from (0.0, 400.0), phase moved 15.330 to 15.830 um
   VSS worst at dspc_tile: 33.76 um from (5.04, 347.778), phase moved 35.330 to 35.830 um
   VSS near the worst at dspc_tile: 33.44 um, phase moved 40.330 to 40.830 um
   VSS near the worst at dspc_tile: 32.23 um, phase moved 35.830 to 40.330 um
   bounding phases: 8.08, 10.58, 13.08, 15.58, 33.08, 35.58, 38.08, 40.58 um

Static drop at each phase
-------------------------

=============================  ===========================  ===========================  =========
bumps moved up                 VDD, cluster (worst point)   VSS, cluster (worst point)   sum
=============================  ===========================  ===========================  =========
0, hand-off                    1.436%                       1.759%                       2.623%
8.08 um                        1.684% (u_tile_e1)           1.645% (spine, y = 9.2)      2.509%
10.58 um                       1.611% (u_tile_e1)           1.814% (spine, y = 9.2)      2.679%
13.08 um                       1.712% (u_tile_e1)           1.391% (u_tile_w0)           2.256%
15.58 um                       1.615% (u_tile_e1)           1.524% (u_tile_w3)           2.389%
33.08 um                       1.760% (spine, y = 8.9)      1.806% (u_tile_w3)           2.670%
35.58 um                       1.167% (spine, y = 8.9)      1.908% (u_tile_w2)           2.773%
36.83 um, probe                1.167% (spine, y = 8.9)      1.820% (u_tile_w2)           2.684%
38.08 um                       1.200% (spine, y = 8.9)      1.820% (u_tile_w2)           2.685%
40.58 um                       1.163% (u_tile_e1)           1.920% (u_tile_w0)           2.784%
=============================  ===========================  ===========================  =========

The sum is the larger of the two rails' sums of the cluster's drop and the tile's drop on that
rail (0.501% VDD, 0.864% VSS). Every phase passes the cluster's 2.0% and the flat 3%; the worst is VSS at 40.58 um, 1.920%
and 2.784%. Each phase run took about 22 minutes on two threads (grid 4 to 5 minutes, power 6,
ir 11).

Drop-in
-------

``make drop-in`` passed:

.. code-block:: text

   pass  beside: 560 pin pairs between the east and west edges, no gap
   note  channel: least 19 rows (5.13 um) for the escape of 186 pins on M4 and M6; greatest 119 rows
         (32.13 um), where pass_south_out[136] on M5 reaches 10 fF with pass_south_in[136] (32.3 um of wire)
   pass  above, channel 19 rows (5.13 um): 856 pin pairs across it, 186 pins facing it
   pass  above, channel 119 rows (32.13 um): 856 pin pairs across it, 186 pins facing it
           note: heaviest crossing load 9.97 fF on pass_south_out[136] (M5)
   pass  chip boundary: ties on the west and east, media engines on the north and south
   pass  bumps: the width of 200.000 um is 4 pitches, so every column sees the bumps at one phase in x
   note  IR: the worst phase is cluster-y35.58, VSS at 1.908% (2.773% with the tile)
         (this drop-in ran before the phases 8.08 and 40.58 um were added)
   note  bus: the fabric clock of two abutted clusters may differ by up to 143.7 ps (least setup
         +366.1 ps at SS with 119 rows, least hold +143.7 ps at FF with 19 rows)
   pass  24 full loops with the channel at 19 rows, ... worst 753.5 ps, south0_net1 to north0_net1
   pass  24 full loops with the channel at 119 rows, ... worst 758.0 ps, south0_net1 to north0_net1
   DROP-IN PASS

The links and bus close at SS, TT and FF at both heights; the worst margins are in the integration
notes (Chip floorplan, Timing across the channel). The flat timing of this build passed in all ten
sessions and wrote the edge segments that the loops sum.

``make handoff-cases`` passed: the drop-in check failed on a pin moved 48 nm beside and across the
channel, on an 18-row channel (176 tracks for 186 pins) and on a made-up loop of 2,550 ps; the feed
point check failed on a phase list that is not the survey's; the pin map and tile budget checks
failed on their bad inputs as before. ``make pin-map-check`` found the pin map unchanged.
