signoff_1: both levels and flat timing closed, from a clean checkout
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` was run once on a clean clone of commit 85bf76c with an
empty build folder. It rebuilt both levels from RTL to GDS, signed off the tile (run
tile_signoff_10) and the cluster (run cluster_signoff_5), and ran the project's checks. It took
110 minutes on four threads. Both levels are SIGNOFF PASS and flat timing passes in every mode,
corner and placement. The drop-in check fails as before, and two target checks failed on netlists
that make had not built yet (below).

The three changes since cluster_signoff_4 were judged first on the routed layouts with the flow's
own extraction, in flat timing and in ``signoff run --only slack,electrical``, and the whole run
then repeated them: its tile and cluster databases are byte for byte those of the trials.

Causes and fixes
----------------

**Tile clocks late against the spine (shift hold in flat timing).** The clock tree step put the
tiles' registers at the mean clock arrival of the spine's registers, and that mean counted the
gateway's receive FIFOs. In ``func`` those are written on the tiles' forwarded clocks, about 400 ps
after the spine's tree at SS, so the mean stood about 240 ps (SS) and 130 ps (FF) after the
registers on the tree, and about 11 delay buffers in front of each tile put the tiles' registers
there (89 in all, in the layout of cluster_signoff_4 rebuilt from 3121740):

.. code-block:: text

   MEAN spine   n=  8276 mean=280.9 min=253.1 max=293.1     (shift, FF, flat netlist of cluster_signoff_4)
   MEAN tile    n= 17504 mean=416.5 min=388.4 max=465.8

In ``shift`` the gateway's transmitters and the tiles' FIFO write sides share ``clk_cluster``. The
gateway launched its words into the tiles' network-2 FIFOs about 240 ps before their write clock
at FF, where the tile's own hold repair allows for a launch at the tile's mean, and they missed
hold by up to 40.2 ps. The bus outputs missed hold by 141.8 ps against a flat mean that the late
tiles pulled up. The mean now counts only registers whose clock comes from the port through
buffers, inverters and clock gates. The tiles need 6 delay buffers in all and stand 23 to 47 ps
after that mean at SS and 9 to 31 ps before it at FF.

**South-edge inputs of w0 and e0 (583.4 and 553.8 ps against 550).** A link's budget at the tile
pin leaves 50 ps between data and clock for the cluster's port buffers and edge wires. The clock
took one BUFx6f and repair gave the data a BUFx2 and a BUFx8. The tile's south pins stand over its
memories, and the data then reached their input buffers in the tile through about 100 um of wire
round the instruction memory (M5 up over it, M3 and M4 back down beside it), where the clock has
15 um of M4 below the memories. Three changes: the tile places its south input buffers right above
the memories at their pins' x, as it already did its south output buffers; every link input of the
cluster takes one held port buffer, a BUFx6f like the clock's; and the south links' data and valid
take a BUFx12f for the longer wire in the tile.

**Hold ECO margin.** With the tiles moved, a tile's ``spine_net2_rx_full`` into the gateway's
``full`` synchronizer missed shift hold at FF by 0.3 ps in ``--only slack`` while the ECO, with a
5 ps margin on the flow's extraction, saw it met. The ECO now keeps the earlier stages' 10 ps.

==============================  ==================  ===================  ===================  ==============
flat timing, worst              cluster_signoff_4   clock fix (trial)    + port buffers       signoff_1
==============================  ==================  ===================  ===================  ==============
shift hold, spine               -141.8 ps           +9.5 ps              +9.0 ps              +9.4 ps
shift hold, tile write sides    -40.2 ps            met                  met                  met
south inputs, network 1         583.4 ps            576.1 ps             551.4 ps             546.3 ps
south inputs, network 2         553.8 ps            532.3 ps             550.9 ps             546.5 ps
budget                          550 ps              550 ps               550 ps               550 ps
==============================  ==================  ===================  ===================  ==============

The trials used the flow's single extraction at both corners; signoff_1 used the sign-off
command's parasitics of each corner. The third column has the BUFx6f on every link input but the
old tile, the fourth the new tile too (BUFx12f on the south links came after it).

Results
-------

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   IR SUM PASS
   dspc_scan_shift_tb: passed, 24 chains, 1094 shift cycles, 678 output bits checked
   seed 4: dspc_reset_x_tb: passed, 9395 samples, fabric phase 690 ps, release at cluster cycle 64
   DROP-IN FAIL: 1 faults

``record`` is not applicable because the run wrote its figures to runs/signoff.csv.

=============================  ===================  ===================
figure                         cluster_signoff_4    cluster_signoff_5
=============================  ===================  ===================
setup slack, SS                +36.6 ps             +74.9 ps
hold slack, FF                 +8.3 ps              +9.4 ps
static drop VDD, VSS           1.44%, 1.76%         1.44%, 1.76%
clock slew, TT                 48.4 ps              58.1 ps (limit 60)
``clk_fabric`` port skew       27.6 ps              26.5 ps (FF)
DRC beyond stock               0                    0
placed cells, spine            59,066               52,128
hold buffers, spine            9,792                11,228
repeaters, spine               19,926               11,871
tile clock delay buffers       89                   6
power                          251.4 mW             251.0 mW
=============================  ===================  ===================

The tile (tile_signoff_10): setup +28.4 ps (was +34.3), hold +7.9 ps (was +6.4), static drop 0.50%
and 0.86%, power 27.20 mW, 15,624 placed cells with 2,696 hold buffers and 1,409 repeaters.

Flat timing: setup +64.9 ps on ``clk_cluster`` and +62.7 ps on ``clk_fabric``, hold +7.9 ps inside
the tiles and +9.4 ps in the spine, every tile port in budget in all eight placements, and the
worst ``full`` sum 588.2 ps (tile to tile in a column) against 2.5 ns.

Project checks
--------------

=======================  ======  ============================================================
check                    result  note
=======================  ======  ============================================================
tile targets             pass    floorplan and scan targets of the placed tile
tile equivalence         pass    the placed tile's netlist equals its RTL
cluster targets          fail    ran before ``build/tile/final.v`` existed; pass on the same
                                 build once make waits for it (5c86e32)
flat timing              pass    10 sessions, both modes, SS and FF
targets                  fail    ran before ``build/cluster/final.v`` existed; pass on the
                                 same build once make waits for it (5c86e32)
IR sum                   pass    1.94% (VDD) and 2.62% (VSS) against 3%
four-state, RTL, routed  pass    four seeds each
scan shift, routed       pass    2 tile chains, 24 cluster chains
drop-in                  fail    186 south-edge pins face no partner in a stacked column
=======================  ======  ============================================================

The two target checks said why they failed (``missing build/cluster/final.v``, and no trace of the
chains); they were run again by hand on the run's own build, with the prerequisites of 5c86e32,
and passed (42 macros, SLVT 8.7%, outline 1:2.000, channels 3.996 um, pass-through two registers
on every bit of both directions, and the cluster's 24 chains traced through the tiles' netlist).

Cells by class
--------------

The spine lost 8,055 repeaters. In the layout of cluster_signoff_4, rebuilt from 3121740, the
routing step's design repair put 8,911 buffers on 8,187 nets. The router had counted 8,988 nets
into or over the tiles that need sharper edges against crosstalk; no sign-off limit asks for those
edges. The
router applies that repair whole or not at all, and in this layout it took it back because its
cells found no room, leaving 352 tile pins with edges over its 71 ps crosstalk figure. Sign-off's
slew, capacitance and fanout limits are met (electrical 13 of 13). The denser M7 was not the cause
of the 8,160 repeaters that cluster_signoff_4 had over cluster_signoff_3, as the earlier record
supposed. The hold buffers rose by 1,436: the ECO's margin of 10 ps added 316 (79 before), and the
rest stand on the gateway's receive FIFOs, written by the tiles' forwarded clocks.

Not done
--------

The fabric tree's delay buffers rose from 108 to 151, with 54 leaf nets where the tree builder had
made 39, and the clock slew at TT rose from 48.4 to 58.1 ps against a limit of 60; neither cause
was examined further. The drop-in fault stands in signoff/pending.
