Release 1.1 is signed off: commit 713e151
=========================================

Release 1.1 is commit 713e151. Its ``make signoff`` on a clean checkout with an empty build folder
(run signoff_2, 159 minutes) passed at every level and in every project check, and ``signoff run
--release`` then passed at both levels on the same build, with the checkout moved to commit
80b74f6, which empties signoff/pending and adds documents and records over 713e151 and changes no
design, constraint, flow or check. The design is that of release 1.0 (85bf76c); what is new is the
chip floorplan it is handed off for, a channel of the chip below every row of clusters, and the
checks and runs that show the cluster drops into it.

=======================  ====================================================================
level or check           result
=======================  ====================================================================
tile, sign-off           SIGNOFF PASS (tile_signoff_11), 28 passed
cluster, sign-off        SIGNOFF PASS (cluster_signoff_6), 29 passed, lock compared
tile, release bars       SIGNOFF PASS, 29 passed, ``record`` 18 of 18 within 2%
cluster, release bars    SIGNOFF PASS, 30 passed, ``record`` 18 of 18, ``levels`` and ``lock`` passed
tile targets             pass, floorplan and scan targets of the placed tile
tile equivalence         EQUIVALENT, placed tile netlist against its RTL
cluster targets          pass, floorplan and scan targets of the placed cluster
feed points              pass, hand-off phase and 8 bounding phases current
bump phases              pass at all eight: worst VSS 1.920% at 40.58 um (2.0%), 2.784% with the
                         tile (3%)
flat timing              pass, ten sessions; worst link input 546.5 ps against 550 ps
``full`` sums            pass, 588.2 ps worst inside a cluster, 758.0 ps worst between two
targets                  pass: 177,120 cells, 42 macros, SLVT 8.7%, outline 1:2.000
IR sum                   pass, 1.94% (VDD) and 2.62% (VSS) at the hand-off phase
four-state, RTL, routed  pass, four seeds each
scan shift, routed       pass, 2 tile chains and 24 cluster chains
pin map                  pass, unchanged from doc/cluster_pin_map.csv
drop-in                  pass: beside with no gap, across a channel of 19 and 119 rows, chip
                         boundary ties, links and bus at SS, TT and FF, 24 loops, drop at every
                         phase
=======================  ====================================================================

Nothing remains in signoff/pending.

What the release rests on and does not cover, as the README and the integration notes state: the
kit's memories have typical timing views only and no layout, so timing through them, power and
drop are estimates; the bump phases that bound the drop are chosen by a distance proxy and every
set within 5% of its worst is run, which is not a proof that no other phase is worse; the channel's
heights are the cluster's figures, and the chip's own through wiring decides the height it uses.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, pin map) were
built by the same run into ``build/handoff``.
