Recorded sign-off of the release 1.2 candidate (run signoff_3)
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean clone of commit 1bcb31f with an empty
build folder, beside the project's lock, from 09:12 to 10:42 on one machine (90 minutes). Every
target passed, and the run wrote the tile's and the cluster's figures to ``runs/signoff.csv``.

=========================  ===================================================================
target                     result
=========================  ===================================================================
tile-signoff               SIGNOFF PASS tile: 28 passed (setup +26.3 ps, hold +6.1 ps,
                           27.097 mW, 13,912 placed cells, 2,072.5 um2, goals 5 of 5)
tile-targets, tile-prove   pass
cluster-signoff            SIGNOFF PASS cluster: 29 passed, levels included (setup +21.0 ps,
                           hold +10.0 ps, 250.19 mW, 49,921 placed cells, 6,761.1 um2,
                           goals 6 of 6)
cluster-targets            pass
cells-goals                tile 1,094 hold buffers and 1,178 repeaters, spine 2,278 and
                           18,499: all met
feed-points-check          pass, hand-off phase and eight bounding phases current
cluster-ir-phases, ir-sum  IR SUM PASS at every phase
flat-timing                pass in all ten sessions; worst link input 515.7 ps against 550
                           (u_tile_e0/south_net2_rx_data[20])
targets                    pass
four-state, routed too     pass (four seeds on the routed netlists)
scan-shift-routed          pass: tile 2 chains, cluster 24 chains, 1,094 shift cycles
pin-map-check              pass, equal to doc/cluster_pin_map.csv
drop-in                    pass (full loops at most 715.4 ps with a 130-row channel)
=========================  ===================================================================

``signoff run --release`` was not yet run on this build at either level, so release 1.2 is not
recorded; the layouts and figures are those of runs/cells_by_class_3.rst.
