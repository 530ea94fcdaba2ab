Hand-off views and drop-in check on the previous layout
=======================================================

The cluster's hand-off views and the checks that a chip needs were built on the previous routed
layout (tile 55.944 x 104.22 um, cluster 219.564 x 439.020 um), from its frozen copy in
``build/before``, while the compact outline was being laid out. The make rules name the stage
outputs in ``build/tile`` and ``build/cluster``. Here they were pointed at a working folder that
holds the previous layout's database, DEF and netlist, with its parasitics and GDS copied from the
cluster folder before the rebuild (its database was byte for byte the frozen one):

.. code-block:: text

   make handoff drop-in HANDOFF=build/handoff_dev/handoff HANDOFF_CLUSTER=build/handoff_dev/cluster \
     HANDOFF_TILE=build/handoff_dev/tile/handoff TILE_LEF=build/before/tile/dspc_tile.lef \
     TILE_LIB=build/before/tile/dspc_tile_SS.lib
   make pin-map PIN_MAP_DEF=build/before/cluster/final.def
   make tile-budgets
   make handoff-cases HANDOFF=build/handoff_dev/handoff

Views
-----

The cluster's Liberty views were written one corner to a session (FF, TT, then SS with the abstract)
from the routed database and its parasitics, with a copy of ``cluster_func.sdc`` that has no
``set_driving_cell``. Each session took about 15 s and 1 GB. The layout flow extracts once, with the
kit's only set of extraction rules, and reads that one SPEF at every corner, so the hand-off carries
one SPEF for SS, TT and FF alike. Sign-off's own per-corner files are identical copies of each other
for the same reason.

=================================  ===========================================================
file in ``build/handoff``          content
=================================  ===========================================================
``tile/dspc_tile.*``               the tile's own hand-off: GDS, LEF, Liberty at SS, TT and FF,
                                   netlist, SPEF, SDC of ``func`` and ``shift``
``cluster/dspc_cluster.gds``       the cluster with the tile's layout and the kit's cells
``cluster/dspc_cluster.v``         routed netlist
``cluster/dspc_cluster.spef``      parasitics, one extraction for every corner
``cluster/dspc_cluster.lef``       abstract, every used layer blocked
``cluster/dspc_cluster_*.lib``     timing views at SS, TT and FF, ``func``
``cluster/dspc_cluster_*.sdc``     constraints of ``func`` and ``shift``
``cluster/dspc_cluster_pins.csv``  pin map of the routed DEF
=================================  ===========================================================

The pin map passes: 3,018 signal pins, each on one edge with a clock and a budget, 560 on the west
edge (M4), 560 on the east edge (M4), 856 on the north edge (475 on M5, 381 on M7) and 1,042 on the
south edge (562 on M5, 480 on M7). It is committed as ``doc/cluster_pin_map.csv``. The tile's budget
table in ``doc/tile_budgets.rst`` passes against ``signoff/tile.toml`` and both tile constraint files
(17 rows, 146 port settings).

Drop-in
-------

The drop-in check fails. Timing closes, but the pins do not meet.

.. code-block:: text

   FAIL  beside: 560 pin pairs between the east and west edges, 16 misplaced, 16 short
           misplaced: east0_net1_rx_* (35 pins) meets west0_net1_tx_*, 35 of them +3.360 um away in y
           short: 35 pins of east0_net1_rx_* touch west0_net1_rx_* of the second copy on M4, ...
   FAIL  above: 856 pin pairs between the north and south edges, 1 unmatched, 2 misplaced, 9 short, 3 overlap
           unmatched: 186 pins on the south edge face no partner: clk_cluster, clk_fabric, m_axis_tdata (64), ...
           misplaced: pass_north_out (288 pins) meets pass_north_in, 288 of them -1.632 to +25.856 um away in x, 151 on another layer
           misplaced: pass_south_in (288 pins) meets pass_south_out, 288 of them -42.880 to +2.436 um away in x, 141 on another layer
           overlap: the first copy's obstruction over 1101 shapes of the second copy's pins on M1, M2, M5, M7, M9, by up to 32 nm
   FAIL  bumps
           the width of 219.564 um is not a multiple of the 50 um bump pitch, ...
   DROP-IN FAIL: 54 faults

Beside each other, every link pin on the east edge stands at the y of the same direction on the
west edge, so east rx meets west rx and east tx meets west tx. Each of the 16 link groups is 3.360 um
from its partner (``east0_net1_rx_data[0]`` at y = 53.484 um, ``west0_net1_tx_data[0]`` at 56.844
um), and every pin touches a pin of its own direction in the neighbour. One above the other, the 280
link pins of ``north0``, ``north1``, ``south0`` and ``south1`` meet exactly. The bus pins were placed
by region, each edge on its own, so ``pass_north_out[0]`` at x = 116.880 um meets
``pass_north_in[0]`` at 138.640 um, and about half of the bits change layer. The clock, reset,
stream and scan pins on the south edge face the north edge of the cluster below, where nothing
meets them. The abstract's obstructions reach 23 nm past the north and south edges, where the
supply rails, strap ends and their vias stand on the edge, so two stacked copies overlap by 46 nm.
The compact outline places every pin by rule, so these faults stand against the previous layout only
until the check is run on the new one.

With the pins joined by name and no wire between them, both links and both bus directions close
at every corner with the clusters' own views, at 1.25 ns with 40 ps and 8 ps of uncertainty and at
1.0 ns with 30 ps and 8 ps.

===========================  ==========  ==========  ==========  ==========  ==========  ==========
worst slack (ps)             setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
===========================  ==========  ==========  ==========  ==========  ==========  ==========
east to west links (264)     +434.1      +300.6      +698.3      +190.7      +838.8      +118.1
west to east links (264)     +434.0      +298.1      +697.9      +189.4      +838.3      +117.4
north to south links (132)   +379.4      +268.5      +642.6      +179.5      +790.8      +111.7
south to north links (132)   +290.6      +356.6      +598.4      +218.3      +759.2      +137.8
``pass_north`` bus (288)     +439.6      +169.0      +609.4      +114.8      +702.5      +83.4
``pass_south`` bus (288)     +339.3      +314.0      +521.8      +227.4      +623.6      +174.2
===========================  ==========  ==========  ==========  ==========  ==========  ==========

Bumps and IR drop
-----------------

The previous outline is off the 50 um bump pitch in both directions, and its feed points were made
for bumps at 25 + 50i um (VDD) and 50 + 50i um (VSS). At the stated phase of 12.5 and 37.5 um a VDD
column and a VSS row would cross its east and north edges. Copies in a chip would each see the bumps
at another phase, so the drop that counts is the one at the worst phase. The check takes that to be
the phase with the largest distance from a point of the die to its nearest whole bump, here the grid
moved by (24.5, 44) um, with a point 81.4 um from its nearest bump, and writes the feed points there.
Sign-off's power and ir were run with them on the same layout, from a copy of the cluster's
configuration that names the frozen files:

.. code-block:: text

   signoff run build/handoff_dev/ir_worst/cluster.toml --only power,ir -j 4 --out build/handoff_dev/ir_worst/signoff
   fail drop/VDD: 3.2461 % (at most 2), 22.7 mV at u_gateway.u_outbound_buffer.u_storage.u_macro (152.46, 20.928)
   fail drop/VSS: 2.6724 % (at most 2), 18.7 mV at u_gateway.u_outbound_buffer.u_storage.u_macro (152.46, 20.928)
   make drop-in ... DROP_IN_IR_REPORT=build/handoff_dev/ir_worst/signoff/report.json
   FAIL  IR drop: IR drop at the worst phase, the figure that counts: VDD 3.25%, VSS 2.67% (at most 2%)

=============================  ==========  ==========  =========  =========
phase                          VDD         VSS         VDD feeds  VSS feeds
=============================  ==========  ==========  =========  =========
flow's (run cluster_power_1)   2.62%       3.18%       144        98
worst by distance              3.25%       2.67%       112        98
=============================  ==========  ==========  =========  =========

Power was 33.6 mW in both runs, and the run took 14 minutes in 4.4 GB. The worst spot is the outbound
stream buffer at the south edge in both. At the worst phase the nearest VDD row stands 56.5 um from
the south edge, where it stood at 25 um before. The phase is worst by distance, not by drop, and
the VSS drop was higher at the flow's phase, so the figure that counts for the previous layout is at
least 3.25%, against the cluster's share of 2.0%. The compact outline, 200 x 400 um, is a whole
multiple of the pitch, so there every copy sees the stated phase once the chip places the clusters
on its bump grid.

Failing demonstrations
----------------------

``make handoff-cases`` runs each check once on a small bad input under ``tests/cases``, and passes
only when all three fail (here with ``HANDOFF=build/handoff_dev/handoff``):

.. code-block:: text

   fail east0_net1_rx_data[0]: at (219.000, 53.484) um touches no edge of the die 219.564 x 439.020 um
   PIN MAP FAIL: 1 of 4 pins cannot be mapped, build/handoff_dev/handoff/cases/pins.csv left as it was
   FAIL  beside: 2 pin pairs between the east and west edges, 1 misplaced
           misplaced: east0_net1_rx_* (1 pins) meets west0_net1_tx_*, 1 of them -0.048 um away in y
   DROP-IN FAIL: 1 faults
   fail tile_func.sdc: north_net1_rx_data input is -0.02 to 0.55 ns against north_net1_rx_clk (pin), the table gives -0.02 to 0.56 ns ...
   TILE BUDGETS FAIL: 16 differences over 146 port settings of 17 rows
   HANDOFF CASES PASS: every check failed on its bad input

The pin map's input is a cut-down DEF with one link pin moved 0.522 um inside the east edge. The
drop-in input is a 12-pin abstract that passes as written and fails with one east pin moved a track.
The budget input is the table with the receive maximum at 0.56 ns.

Not checked
-----------

The tile's hand-off files were the frozen copies, not a run of ``tile-handoff``. The cluster's GDS was
copied, not rebuilt by the rule. The link timing assumes abutted pins, so it says nothing about the
chip's own wires between clusters, and ``full`` is not timed, since it is asynchronous at both ends.
The views were written with the working copy of ``cluster_func.sdc``, which bounds the gateway's
receive FIFOs as the tile does its own.
