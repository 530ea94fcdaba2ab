cluster_outline_1: the cluster at 200 x 400 um
==============================================

The cluster was rebuilt at 200 x 400 um, both sides on the 50 um bump pitch, around the tile of
run tile_outline_1, with a 65.976 um spine. Each gateway link (transmitter, holding register,
``full`` synchronizer and 16-word receive FIFO) stands in a 16 um strip beside its tile, the
stream buffers and reset logic at the south end, and every pin is placed by rule so that abutted
copies meet. The runs below were made at commits 0f8d95a to the commit of this record.

Cause and fix, run by run
-------------------------

The first floorplan grew each link strip downwards from its tile's divider, and row 0's strip ran
off the die, and detailed placement came 488 sites short. The strips are now centred on each tile's clock pin.
The pin placer then moved 59 north, south and bus pins one to three tracks off their partners'
places, away from the supply straps that reached the die edge. The core is now inset 4 rows and 18
sites from every edge, which keeps every grid shape off the edge (the abstract of the earlier
layout overhung the outline by 23 nm), and every pin pair meets.

Repair at the clock tree then missed setup by 176 ps (TNS -9.5 ns) on paths from one row's
receive FIFO through the arbiter at the south end and back to another row's FIFO, such as
``g_link[6].u_receiver.head_count[0]`` to ``g_link[3].u_receiver.head_word[0][2]``, 1,218 ps of data
path over about 700 um. The dispatch and arbiter now stand at mid-height, which shortens that
round trip to about 300 um, and repair met setup with 6 ps to spare. Hold repair in ``shift`` then
overfilled the link strips at 60% (detailed placement 799 sites short), so the strips are filled to 45%
and the dispatch box to 35%.

The fabric tree left the stations at y = 100 um about 100 ps before those at y = 300 um (leaf means
from 173 to 249 ps), the cause of the earlier port skew of 73 ps. After the tree, each leaf net of
the fabric tree more than 25 ps before the latest takes a delay buffer in front of its registers,
which left the leaf means between 248 and 293 ps with 28 buffers. The shift hold that the func
repairs and routing took back (-30.7 ps on the northbound bus inputs in cluster_signoff_1) is
mended twice: the shift stage repairs those inputs against a 40 ps earlier change, and a hold ECO
on the routed database repairs what is left on extracted parasitics (3,053 buffers, -92.3 ps to
+6.6 ps in its own timing on the final layout of this series).

.. code-block:: text

   path         slack     from, to
   1.0 ns bound  -224.9 ps  u_tile_w1/south_net1_tx_data[31], u_tile_w0/north_net1_rx_data[31]
   after repair  -176.4 ps  u_gateway.g_link[6].u_receiver.head_count[0], u_gateway.g_link[3].u_receiver.head_word[0][2]
   fabric tree leaf means 172.6 to 249.3 ps, 37 of 65 leaves more than 25 ps before the latest

The 1.0 ns bound between ``clk_cluster`` and the receive clocks failed on the tiles' views, which
time one side's data against another side's receive clock (a setup arc of 534 ps). The switch
never forms these pairs, so they are bounded at two periods and not held, as in the tile's own
constraints.

Figures
-------

============================  ======================  ======================
figure                        before (9da0e02)        after (this layout)
============================  ======================  ======================
outline                       219.6 x 439.0 um        200 x 400 um
die area                      96,400 um2              80,000 um2
spine width                   97.7 um                 65.976 um
placed standard cells         58,857                  58,760
synthesized logic, placed     28,052                  28,079
hold buffers                  7,173                   8,880
repeaters                     22,482                  20,997
clock tree cells              400                     459
routed, DRC markers (flow)    0                       0
link and bus pin pairs met    280 of 1,416            1,416 of 1,416
============================  ======================  ======================

The cell classes come from ``scripts/cell_classes.py`` on each routed layout. Hold buffers grew by
1,700: the gateway links' receive FIFOs still take most of them (about 5,300, one chain for each of
the 16 entries of each data bit, behind the receiver's write-clock tree), and the rest follow the
longer ``clk_cluster`` tree that now reaches every row. A delay line for each data bit ahead of the
entries would take the receive FIFOs' share down to about a sixteenth; it was not built.

