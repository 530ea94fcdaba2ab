First cluster synthesis and placement
=====================================

The spine was synthesized with the tile as a black box, seen through the tile's slow-corner
Liberty and its abstract. It came to 28,402 standard cells (4,235 um2) with 8,304 registers,
against the 17,000 cells of the plan. Most of it is the gateway, whose eight receive FIFOs alone
hold 4,096 flops, and whose status counters are three 32-bit words a tile.

.. code-block:: text

   cells 28412
   registers 8304
          8    27396.961   dspc_tile
          2      458.648   fakeregfile_64x64

Placement ran at the slow corner with ideal clocks, the clock gates in the netlist, 5% derate on
cells and nets, 10% on the stream buffers and the SDC's uncertainty. The worst setup slack on
clk_cluster was -61.9 ps, just inside the 62 ps that the plan allows before routing, but the
repair had given up early. Its log shows why:

.. code-block:: text

   0 | ... | -371.812 |   -61177.3 |    662 | pass_south_out[35]
   [INFO RSZ-9960] The target was taken to be out of reach
   Startpoint: u_pass_south_station_2.data_out[223]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_cluster)

The fabric clock mux is written as ``select ? clk_1 : clk_0``, and synthesis builds it as a
hazard-free OA222 whose consensus term joins both clocks. With test_mode held at 0 in func the
timer still passes clk_cluster into the whole fabric domain, so the bus stations and the fabric
sides of the stream buffers are timed on both clocks. The stations' paths to the south pins then
meet the 800 ps crossing bound less the 500 ps output delay, and miss by up to 370 ps. The
receive FIFOs of the tiles are built on the same wrapper.

A run with the wrapper built from an INVx2 and an AO22x2 kit cell, which synthesis keeps as
written, shows what the mux costs. The change is in a file of the RTL library, so it is asked
for and not made here.

=================================  ===================  ======================
figure                             mux as written       mux from kit cells
=================================  ===================  ======================
worst setup slack, clk_cluster     -61.9 ps             +131.6 ps
worst setup slack, clk_fabric      -73.8 ps             +75.7 ps
total negative slack               -2983.6 ps           0
standard cells after placement     43,361               43,308
=================================  ===================  ======================

Timing-driven global placement adds about 11,000 buffers on the long nets between the gateway and
the tiles and on the bus, the port buffers add 2,958, and repair 1,216. A trial global route of
the placed cluster ended with no overflow. Its tightest spot is at the top of the gateway fence,
in the middle of the spine, where the gateway links turn north:

.. code-block:: text

   [INFO GRT-9011] Tightest area (83.2, 153.9) (85.5, 156.2) um: 120% of what detailed routing
   can fill; 2.3% of the die is above 100%.

The early sign-off run on the placed DEF, with the tile's own views, gave SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing. It notes that the hold false
paths on the full wires lie inside clk_cluster and need the project's own argument, which is that
full is asynchronous at both ends whatever the two tiles' divider ratios.

Not run yet: clock tree, detailed routing, the corners other than SS, and static IR drop.
