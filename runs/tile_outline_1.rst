tile_outline_1: the tile at 61.992 x 94.5 um
============================================

The tile was reshaped from 55.944 x 104.22 um to 61.992 x 94.5 um (1,148 sites by 350 rows), the
height at which four rows and three channels fill a 400 um cluster. At the new height the
instruction memory can no longer stand over the data banks on the outer edge, so the three
memories stand in one row along the south edge (outer bank, pin channel, inner bank, instruction
memory facing east), and the outer link pins take the outer edge north of them. The south pin
row crosses the memories on M5. The runs below were made at commits 0f8d95a to the commit of this
record, each from the floorplan stage.

Cause and fix, run by run
-------------------------

The first layout placed at 64% with no setup miss and routed clean. Its sign-off run
(tile_signoff_6) passed timing and failed slew on 9 pins, up to 391 ps against 320 ps, on wires
that run from cells north of the memories to the south pins across them. The cell count by class
showed 2,212 hold buffers, of which most sat on paths that the static switch never forms: data of
one side captured by another side's receive clock, and the switch select registers into the
receive domains. Both kinds were taken out of hold: each pair of receive clocks is bounded at two
periods for setup and not held, and the select registers are bounded and not held, since a select
changes only after a quiet period with every forwarded clock stopped (bench run +test=switch_quiet).
The cluster's run of the same layout showed the south outputs' slew at the tile pins up to 505 ps,
so every output port takes a BUFx6f buffer, and slew is repaired to a third under the limit at
global route.

Three layouts then failed to route. A single gcell at the instruction memory's south-east corner
overflowed, and then 46 end-of-line and short markers stood on M4 along the south edge, where the
south pins' wires crowded under the memory's corner towards the logic. A routing obstruction on
M2 to M4 under the memories cut the pins' access (49 markers), and was dropped. What routed clean
was a 3 um soft placement blockage along the memory's pin edge and a second one at its north-east
corner, where the south pins' wires turn east, with global routing allowed to finish over a few
gcells at 125%. The sign-off run of that layout failed slew on one pin only (a hold buffer on
``south_net1_tx_data[19]``, 326 ps), because hold repair ran after the slew repair, so slew is now
repaired again after hold repair. Repairing hold without BUFx2 throughout then put 15 larger buffers
on a receive path and missed setup by 12 ps, so only the port drivers are made BUFx4 after hold
repair, and the few hold misses that this leaves are repaired again without BUFx2. That layout
(tile_outline_10, commit 2f449eb) is SIGNOFF PASS in run tile_signoff_8.

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst g_network[0].u_tx.u_full_sync.stage_2[3]$_DFF_P_/D 0.3912 ns (at most 0.32)
   fail slew/func/SS: 1 pins over; worst hold3506/Y 0.3263 ns (at most 0.32)
   fail output_hold/func/FF: -0.004025 ns (at least 0), g_network[1].u_tx.tx_data[41]$_DFFE_PP_/QN to south_net2_tx_data[9]
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

===========================  ====================  =====================
figure                       before (09f60b1)      after (this layout)
===========================  ====================  =====================
outline                      55.944 x 104.22 um    61.992 x 94.5 um
die area                     5,830 um2             5,858 um2
start utilization            52.6%                 53% (floorplan stage)
placed standard cells        15,913                15,475
hold buffers                 2,989                 2,434
repeaters                    1,276                 1,463
clock tree cells             225                   208
sign-off                     PASS (tile_signoff_5) PASS (tile_signoff_8)
setup, hold slack (SS, FF)   +28.2 ps, +7.2 ps     +16.0 ps, +9.1 ps
routed, DRC markers          0                     0
===========================  ====================  =====================

The cell classes come from ``scripts/cell_classes.py`` on each routed layout. The sign-off figures
of the final layout are in runs/signoff.csv. The tile's own DRC run takes the memories, which have no
layout, as their LEF pins, so the 96 nm M4 pads of the two-cut V4 arrays stood on the memories'
96 nm rails there. The cluster's run reads the tile's GDS, in which the memories are empty, so the
same pads stood alone and broke M4.W.3 (873 markers in run cluster_signoff_1). The grid now uses
one row of cuts on the memories' rails, whose pad is legal on its own. The tile's run still cannot
judge the metal of a memory outline alone, so the cluster's run is the one that shows it.
