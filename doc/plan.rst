Ottawa-DSPC plan
================

Ottawa-DSPC is a cluster of eight DSP tiles in ASAP7, clocked at 800 MHz. Each tile holds a
five-stage RV32IM core, its instruction and data memories, and a static switch for two
circuit-switched networks. The tiles are one hardened block, placed eight times in four mirrored
pairs on either side of a vertical spine. The spine holds a clock divider for each tile, the
gateway between the tiles and the fabric's AXI4-Stream ports, and the register stations of a
288-bit pass-through bus. Ports, registers, protocols and resets are specified in *Ottawa-DSPC
interface*. This plan gives the structure and derives the sizes and margins behind them.

Partitioning
------------

=========  ================  =========  ==================  ============  ============  =============
level      module            instances  synthesized cells   placed cells  cell ceiling  IR drop share
=========  ================  =========  ==================  ============  ============  =============
tile       ``dspc_tile``     8          11,283              15,624        48,000        1.0%
cluster    ``dspc_cluster``  1          28,302 (spine)      52,128        34,000        2.0%
=========  ================  =========  ==================  ============  ============  =============

Tile instances are ``u_tile_w0`` to ``u_tile_w3`` in the west column and ``u_tile_e0`` to
``u_tile_e3`` in the east column, with row 0 at the south edge. East tiles are mirrored about the
vertical axis (MY), so their spine side faces west. Every placement uses the same netlist with no
parameter override, so ``MUL_WIDTH`` is the module default of 32. Tile ports are named by side
(north, south, spine, outer), which keeps one netlist correct in both orientations.

The cell ceilings are twice the first estimates (24,000 a tile and 17,000 in the spine), because
synthesis settings alone move a count by half. The counts above are the measured ones of run
signoff_1, the whole sign-off of both levels at 200 x 400 um. The tile came out at half its
estimate with ``MUL_WIDTH`` at 32, and the spine at 1.7 times its estimate, most of it in the
eight flop-based 16-word receive FIFOs. Of the placed cells, the tile adds 2,696 hold buffers and
1,409 repeaters to its synthesized logic, and the spine 11,228 hold buffers and 11,871 repeaters
(``make cells-by-class``). The spine's hold buffers stand mostly behind the receive FIFOs'
write-clock trees, and its repeaters mostly on the pass-through bus.

==================  ================================================  =========================
unit                contents                                          macros
==================  ================================================  =========================
core                RV32IM, five stages, ``MUL_WIDTH`` x 32 multiply
instruction memory  512 instructions, two to a row                    ``fakeram_256x64``
data memory         2 KiB in two banks interleaved on address bit 2   ``fakeram7_256x32`` x 2
link receivers      one 32-word input FIFO per network                ``fakeregfile_32x46`` x 2
link transmitters   an output register per network, and a clock
                    gate and ``full`` synchronizer per direction
switch, loader      static settings, image loading over network 2
gateway (spine)     stream buffers, eight 16-word receive FIFOs       ``fakeregfile_64x64`` x 2
dividers (spine)    one per tile
stations (spine)    two per direction of the pass-through bus
==================  ================================================  =========================

Clocking
--------

================  =================  ==============================  ===============  =========================
clock             source             period                          uncertainty      notes
================  =================  ==============================  ===============  =========================
``clk_cluster``   port               1.25 ns (``func``), 5.0 ns      40 ps setup,     root of the gateway and
                                     (``shift``)                     8 ps hold        every tile clock
tile ``clk``      divider            ``clk_cluster`` / 1, 2 or 4     as clk_cluster   timed at divide-by-1
``clk_fabric``    port               1.0 ns                          30 ps, 8 ps      asynchronous to clk_cluster
``*_rx_clk``      port, forwarded    1.25 ns                         40 ps, 8 ps      one clock per link
``*_tx_clk``      generated          as the sender's clock           40 ps, 8 ps      on each output port
================  =================  ==============================  ===============  =========================

Each divider is placed beside its tile's clock pin and built from clock gates whose enables are
live registers. No case analysis is set on it, so timing sees the root clock's full rate, which
is the divide-by-1 case of ``func``. A new ratio is applied only while the tile's ``loading`` is
1. The change withholds two root edges, so the tile cycle across it lasts two root cycles longer
than its ratio gives. ``load``, ``loading`` and ``halted`` are timed on ``clk_cluster``, because
the tile clock is a gated copy of it. A tile sees ``load`` only at its own edges, so after a load
handshake the gateway keeps ``load`` low for 7 root cycles, one more than the longest gap between
tile edges (a divide-by-4 cycle with the two withheld edges), and a ``LOAD`` written sooner waits.

The tree builder balances each divider's clock gate as a sink of its own, and left the tiles'
registers, which stand a tile's insertion delay behind its clock pin (204 ps at SS and 113 ps at
FF in the tile's views), before the spine's registers. Every tile output then changed before the
spine's registers clocked, and hold repair in ``shift`` padded the outputs at the cost of their
setup in ``func``. Buffers in front of each tile's clock pin now put the tile's registers about
23 to 47 ps after the mean arrival of the spine's tree at SS and 9 to 31 ps before it at FF (run signoff_1). A
chain of buffers speeds up less from the slow to the fast corner than the spine's tree, so no
chain puts a tile on the mean at both corners, and the error is split between them.

The mean counts only the registers that the spine's tree clocks in both modes. The gateway's
receive FIFOs are written on the tiles' forwarded clocks in ``func``, about 400 ps after the tree
at SS, and with them in the mean the tiles came 135 ps (FF) to 250 ps (SS) after the spine's
registers. In ``shift``, where the gateway's transmitters and the tiles' write sides share
``clk_cluster``, the gateway's words then reached the tiles' FIFOs too early.

Each transmitter direction forwards its tile clock through its own clock gate, enabled by the
output register's valid. Every ``tx_clk`` port carries a generated clock of the sender's clock,
and every ``rx_clk`` port is a clock of its own, asynchronous to all others. A tile takes up to
eight forwarded clocks, whose insertion delay differs from that of its own tree. The receiving
switch selects one of them per network for the FIFO write side.

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and every register is clocked from
``clk_cluster`` at 200 MHz. The dividers pass the root clock undivided. The fabric domain and each
FIFO write side reach ``clk_cluster`` through a test-mode clock mux (``dspc_clock_mux``).

Resets
------

``rst_cluster_n`` and ``rst_fabric_n`` are asynchronous at the ports and released synchronously
by a reset synchronizer in each domain. Registers use synchronous reset, because the kit has no
scan flop with an asynchronous reset. The write side of each link FIFO is the exception. Its
clock is a gated forwarded clock that may not run, so its pointer registers take the receiver's
reset asynchronously and are released 16 receiver cycles after the receiver. In test mode that
asynchronous reset is held inactive, so that shifting through the reset synchronizers cannot
clear chain flops.

The closing sequence before reset, the hold-off and the switch quiet period are specified in
*Ottawa-DSPC interface* (Resets, Switch). Their lengths are derived under Link flow control.

Link flow control
-----------------

The link protocol is specified in *Ottawa-DSPC interface* (Link protocol). A receiver raises
``full`` while its free entries, counted against the synchronized write pointer, are at most F.
After ``full`` rises, words keep arriving for the time listed below, and F must cover the words
that a sender at the fastest rate delivers in it.

=====================================================  ===========================
delay after the receiver's ``full`` register rises     words
=====================================================  ===========================
write-pointer synchronizer and ``full`` register       3 receiver cycles
``full`` wire and forwarded clock (flat bound)         2.5 ns
sender's first edge and its two synchronizer stages    3 sender cycles
word in the output register                            1
=====================================================  ===========================

====================  ==============================  ======================  =====  ===========
receiver              worst ratio (sender, receiver)  F                       depth  ``full`` at
====================  ==============================  ======================  =====  ===========
tile input FIFO       divide-by-1, divide-by-4        3 x 4 + 3 + 1 + 2 + 2   32     used >= 12
gateway receive FIFO  divide-by-1, ``clk_cluster``    3 + 3 + 1 + 2 = 9       16     used >= 7
====================  ==============================  ======================  =====  ===========

The 2.5 ns flat bound covers the ``full`` path from the receiver's ``full`` register to the
sender's first synchronizer stage, and the forwarded clock from the sender's clock gate to the
write-side registers. It is split as follows.

===================================================  =======  ======
segment                                              level    budget
===================================================  =======  ======
``full`` register to ``rx_full`` pin                 tile     0.40 ns
``tx_full`` pin to first synchronizer stage          tile     0.40 ns
clock gate to ``tx_clk`` pin                         tile     0.20 ns
``rx_clk`` pin through the switch mux to write side  tile     0.25 ns
``full`` wire between the tiles' pins                cluster  0.50 ns
forwarded clock wire between the tiles' pins         cluster  0.50 ns
===================================================  =======  ======

The tile segments add up to 1.25 ns and the cluster wires to 1.0 ns, which are the limits'
max-delay ceilings of the two levels. The sum of 2.25 ns leaves 0.25 ns of the flat bound spare.
At a cluster edge each cluster holds one tile end and the wires from that tile to the edge, whose
cluster budget is 0.25 ns for ``full`` and 0.25 ns for the clock. A receiving cluster then uses
1.15 ns and a sending cluster 1.10 ns of its 1.25 ns share, and the link again adds up to 2.25
ns. A gateway link has its gateway end inside the cluster, and that end takes the tile-end
budgets in addition to its wires.

The ``full`` segments are bounded by ``set_max_delay`` at each level. In the cluster the bound
runs from the receiving tile's ``full`` register, so it includes that tile's 0.40 ns. It is
0.90 ns from the register to the sending tile's pin, 0.65 ns from the register to an ``rx_full``
port, and 0.25 ns from a ``tx_full`` port to the tile pin. The forwarded-clock segments are insertion delays. The
flat timing script adds both paths of every link and checks the sum against 2.5 ns.

Reset and select margins
~~~~~~~~~~~~~~~~~~~~~~~~

A sender stops within the ``full`` wire and forwarded clock (2.5 ns) and 3 sender cycles after
``full`` rises, and its forwarded clock falls half a sender cycle later. The slowest case is a
divide-by-4 sender (5 ns) feeding a divide-by-1 receiver (1.25 ns). The last word then lands
17.5 ns (14 receiver cycles) after ``full`` rises, and the forwarded clock is low after 20 ns (16
receiver cycles).

============================  ===============  ==================================  =============
interval                      receiver cycles  needed                              least passing
============================  ===============  ==================================  =============
switch quiet period           20               clock low, 16                       17
closing, ``full`` to reset    20 [1]_          last word landed, 14                14
write-side hold-off           16               last word landed, 14 less 2 reset   13 [2]_
============================  ===============  ==================================  =============

.. [1] After ``full`` has risen, within 3 cycles of the falling reset. The model passes with
   the 20 cycles counted from the falling reset as well.
.. [2] Needed only when a reset is entered without the closing sequence. With the closing
   sequence every sender has stopped before reset, and the model passes with a hold-off of one
   cycle. The 16 cycles are kept for a reset that has no closing sequence, such as the first
   one at power-up.

Model check
~~~~~~~~~~~

The flow control is model-checked in Murphi (``model/murphi/link.m``, run by ``make model``
outside CI). The model holds one sender with its output register and ``full`` synchronizer, the
forwarded clock and the ``full`` wire as delay lines, and the receiver's write side, pointer
synchronizer, head buffer and ``full`` register. Either side may be reset at any time, and the
receiver may change its input select away from the sender and back. Time advances in ticks of
0.625 ns, and the receiver's phase against the sender is free. A signal that changes on the tick
of a clock edge may be sampled before or after it, which stands for metastability. The Gray code
is therefore reduced to an old or a new pointer value.

Words carry a sequence number, and the reader checks that they come in order with none lost or
repeated. A word written into a full FIFO, into a write side held in reset or into an unselected
input is an error, and so is a select change while a forwarded edge is on its way or the
forwarded clock is high. A liveness property requires that a word can still be delivered from
every state, which excludes deadlock.

The FIFO is cut to F + 1 entries, the smallest depth at which ``full`` can be low. At that depth
``full`` rises with the first visible word while the rest of a burst is in flight, and the
entries below the threshold of a full-size FIFO add only states in which ``full`` is low. The
wire delays are set to the full 2.5 ns, split evenly. With a free phase only their sum matters.

=====================  ===========  ===========  ==  =====  ==========  =====  ======
case                   sender       receiver     F   depth  states      time   result
=====================  ===========  ===========  ==  =====  ==========  =====  ======
tile, fast sender      divide-by-1  divide-by-4  20  21     4,464,360   164 s  pass
tile, slow sender      divide-by-4  divide-by-1  20  21     447,992     13 s   pass
tile, drifting sender  divide-by-1  divide-by-4  20  21     8,453,430   67 s   pass
tile, ratio change     divide-by-1  divide-by-4  20  21     13,156,672  109 s  pass
gateway, fast sender   divide-by-1  divide-by-1  9   10     516,872     14 s   pass
gateway, slow sender   divide-by-4  divide-by-1  9   10     447,992     10 s   pass
=====================  ===========  ===========  ==  =====  ==========  =====  ======

A drifting sender may stretch any cycle by one tick, as the clock of an asynchronous neighbor
cluster does. In the ratio-change case the receiver's clock withholds two root edges once. These
two cases check safety only, without the liveness pass, to stay within five minutes.

At F = 18 the model passed every steady case with one word to spare (it passed at F = 17 and
failed at 16), and the gateway's F = 9 passes at 8 and fails at 7. The ratio change failed at
F = 18. A divide-by-4 tile whose clock withholds two root edges while a divide-by-1 neighbor
fills its FIFO receives two more words after ``full`` than at a steady ratio, one more than the
spare word covers. The case passes at F = 19 and at F = 20, the formula with two words added for
the withheld edges, so the tile FIFOs use F = 20 (``full`` at 12 words used). The steady cases
give the same state counts at F = 18 and F = 20, because fewer than 18 words are ever in flight
there. The gateway's FIFOs are not affected, since ``clk_cluster`` never stops.

The model fixes these points, which the RTL must follow.

* ``full`` is a register computed from the read pointer and the second stage of the
  write-pointer synchronizer. The RTL may raise it sooner, never later.
* The sender loads its output register from the second synchronizer stage directly. A further
  register stage uses the whole spare word of F, and a divide-by-4 sender then needs a quiet
  period of 21 cycles.
* The sender's ``full`` synchronizer is never cleared to 0 by reset. It either keeps sampling or
  resets to 1, so that a sender leaving reset does not load against a stale 0.
* On the sender's reset edge the word in its output register may be delivered or dropped.
* A reset during a select change abandons the change. Reset returns the select to its reset
  value, and the closing sequence serves as that change's quiet period.

.. list-table::
   :header-rows: 1
   :widths: 6 44 26 24

   * - case
     - counterexample
     - resolution
     - bench case
   * - M1
     - The sender's synchronizer is cleared to 0 by reset while the FIFO has just filled. Each
       reset lets the sender load again before it sees ``full``, and the FIFO overflows.
     - The synchronizer keeps sampling or resets to 1.
     - +test=links, a reset of the sending side while the receiver holds ``full``
   * - M2
     - With a quiet period of 16 cycles, a divide-by-4 sender's last forwarded edge reaches the
       mux 17.5 ns after ``full`` rises, and the select changes while that clock is high.
     - 20 cycles kept. 17 is the least that passes.
     - +test=switch_quiet, a divide-by-4 sender into a divide-by-1 receiver
   * - M3
     - A divide-by-4 receiver's clock withholds two root edges while a divide-by-1 sender fills
       its FIFO, and the FIFO overflows.
     - F = 20 for the tile FIFOs.
     - +test=dividers, a ratio change while a neighbor fills the tile's FIFO
   * - M4
     - A reset entered without the closing sequence, with a hold-off of 12 cycles, lets a
       word reach the write side as it leaves reset.
     - Closing sequence, and a hold-off of 16 cycles.
     - +test=reset_cluster, with a divide-by-4 neighbor sending

The model leaves out the words of other directions in a shared FIFO, the loader's discard at the
start of a load, the gateway's holding registers and timeout, the divide-by-2 ratios (between the
cases above), wire delays below the flat bound, and the full-size FIFO depth.

Floorplan
---------

==================  ==========================================================================
item                plan
==================  ==========================================================================
cluster outline     200 x 400 um (80,000 um2), 1:2, both sides on the 50 um bump pitch. A 5 um
                    ring for port buffers, four tile rows with 4 um channels, and a 66.016 um
                    spine. The core holds 1,473 rows of 0.27 um and 3,667 sites of 0.054 um
tile outline        61.992 x 94.5 um (5,858 um2), 1,148 sites by 350 rows
layers              tiles M1 to M5. Top signals M1 to M7, over the tiles on M6 and M7 only. M8
                    and M9 carry the top's supply straps
supply              one supply (VDD, VSS) fed from the chip's bumps at a 50 um pitch
==================  ==========================================================================

The height is 2 x 5 + 4 x 94.5 + 3 x 4 = 400 um, and the width is 2 x (5 + 61.992) + 66.016 =
200 um. The width is four bump pitches, so every column of clusters in the chip sees the bumps at
one phase in x; the phase in y moves from row to row by the height of the chip's channel below
each row (*Ottawa-DSPC integration notes*, Chip floorplan), and the drop is signed off at the
phases that bound it. The die is not a whole number of rows or sites. The core starts 4 rows
(1.08 um) and 18 sites (0.972 um) in from the south-west corner, so that no rail, strap or via of
the grid reaches an edge where a neighbour or the channel begins, and holds 1,473 rows of 3,667 sites
(the ring at the north edge keeps 1.2 um). The tiles are placed on the M4 and M5 track grid, which
sets the channels to 3.996 um and the spine to 65.976 um.

The first layout had a 55.944 x 104.22 um tile, and the spine was widened to 97.7 um to keep 1:2
(219.6 x 439.0 um, 96,400 um2). Its spine was about 19% cells north of the gateway. The tile now
keeps that area at a height that fits four rows into 400 um, and the spine is sized for its
tracks and pins.

Tile outline
~~~~~~~~~~~~

The first synthesis gave 11,287 cells (about 2,000 um2 of cells), well under the planned 24,000
with ``MUL_WIDTH`` at 32. With the five macros the tile starts at 53% utilization in about 5,850
um2.

=========================  ==================  =====  ===========
macro                      size (um)           count  area (um2)
=========================  ==================  =====  ===========
``fakeram_256x64``         16.72 x 42.0        1      702.2
``fakeram7_256x32``        8.36 x 42.0         2      702.2
``fakeregfile_32x46``      6.08 x 16.8         2      204.3
=========================  ==================  =====  ===========

The height follows from the cluster: (400 - 2 x 5 - 3 x 4) / 4 = 94.5 um, exactly 350 rows. The
width is then 5,858 / 94.5 = 62 um, rounded to 1,148 sites. Stacking the instruction memory
above the data banks on the outer edge (84 um of the 92.3 um core) would leave 8.3 um for the
280 outer link pins, which need 26.9 um at one pin every 96 nm, so the three memories stand in
one row along the south edge instead.

At the placed density limit of 70% the outline holds about 14,500 cells of the present mix. A
synthesis above that must first take ``MUL_WIDTH`` = 16 or a new outline, well before the
ceiling of 48,000.

Tile floorplan
~~~~~~~~~~~~~~

Macros are placed N or MY only, with their pins facing the logic that uses them. Along the south
edge, from the outer edge inwards, stand the outer data bank (MY), a placement-blocked pin
channel of 6.05 um, the inner bank (N) and the instruction memory (MY, pins facing east to
fetch), about 41 um together. The two FIFO register files stand at the spine edge beside the
switch, network 1 above the spine pins and network 2 below. The logic fills the north half and
the strip east of the memories.

Link pins lie on their own side, with each link's clock pin centred in its data pins. The outer
pins (26.9 um) are centred on the 50 um of outer edge north of the memories. The north and south
rows (280 pins at 0.192 um, 53.8 um) are centred on the core, and a north pin stands at the same
x as the matching south pin, so vertical hops are straight. The south row's wires cross the
memories on M5, which the memories leave free. Every output port has a BUFx6f that no repair may
resize, and each south output over the memories has it placed right above them at the pin's x,
so that it drives one straight M5 wire of about 45 um to the pin. Clock, reset, ``load``, ``loading``, ``halted``
and the scan ports are on the spine edge between the network-2 and network-1 pins. Mirroring
reverses the pin order along the north and south edges but keeps the y order on the spine edge.

Spine
~~~~~

Each gateway link (its transmitter with output register and clock gate, its holding register
and load state, its ``full`` synchronizer and its 16-word receive FIFO) stands in a 16 um strip
along its tile's spine edge beside the tile's spine pins, as a
cross-spine hop does. The link's ``full`` loop is then the same short loop as a tile-to-tile hop,
and no register is added inside it. The link strip of each tile is centred on the tile's clock
pin, and holds about 480 um2 of cells at 45% (about 67 um of the tile's 94.5 um). The divider's
box stands inside it at the clock pin.

The dispatch and the arbiter stand in a box across the middle of the spine at mid-height (y = 200
um, the channel between rows 1 and 2). The arbiter reads the head of every receive FIFO and pops
the one that it picks in the same cycle, so its round trip to the rows is the longest
``clk_cluster`` path. From mid-height no row is more than about 150 um away, a round trip of
about 300 um, against about 700 um from the south end (a placed and repaired trial with the
arbiter at the south end missed setup by 176 ps on this path, from row 2 to row 3). No register
is added on these wires, so the handshakes keep their single-cycle logic and the stream keeps
its rate. The reset and stream logic and both 64x64 buffers stand at the south end between the
strips of row 0, beside the stream ports, and the dispatch reads the inbound buffer and the
arbiter writes the outbound one over about 190 um, within one cycle. Each divider stands
in a 10 x 8 um box beside its tile's clock pin. The bus stations stand in the middle of the
spine, southbound in the west half and northbound in the east half, at a quarter and three
quarters of the height (y = 100 and 300 um, in the channels between rows).

Between the south end and mid-height the spine's vertical tracks carry the pass-through bus (576
wires), the stream words between the buffers and the dispatch (about 140 wires), and the
gateway's wires to rows 0 and 1. Above mid-height they carry the bus and the wires to rows 2 and
3: the dispatched word and its strobes (about 100 wires, shared by the links) and each link's
received word, status word and strobes (about 66 wires a link, 264 for four links). M5 at a 48 nm
pitch gives 1,375 tracks over 66 um and M7 at 64 nm gives 1,031, about 2,200 after the supply
straps, against about 1,100 wires. The south edge takes about 760 pins (bus 576, stream 134,
scan 50, clocks and resets 4) against about 1,200 slots at two tracks a pin on M5 and M7.

Pass-through stations
~~~~~~~~~~~~~~~~~~~~~

Each direction of the bus has two stations, the first a quarter of the height from its entry
edge and the second a quarter from its exit edge. The run from a pin to its station is then 100
um (about 80 ps with repeaters), within the 0.5 ns that the cluster keeps at each end, and the
run between stations is 200 um (about 120 ps) within one fabric cycle. The bus takes three fabric
cycles edge to edge.

Supply and IR drop
~~~~~~~~~~~~~~~~~~

Each rail is fed from the chip's bumps at a 50 um pitch. A bump's 16 um pad lands on the M9
and M8 straps beneath it (the part of a pad that lands, at the north and south edges), and those
crossings are the cluster's feed points. VDD bump columns stand at 12.5 + 50i um and VSS columns
at 37.5 + 50i um from the cluster's south-west corner; in y the rows move with the chip's channel.
At the hand-off phase (the same values in y) each rail has 32 whole pads over the cluster, and the
drop is also signed off at the eight phases in y that a survey of the feed points names as
bounding it (worst VSS 1.92% at the bumps moved up by 40.58 um, run handoff_4). M5 straps at 1.08 um and M4 to M5 vias to every rail
cross both 64x64 buffers, whose 2.0 mW each enter at their M4 rails. Tiles connect at their M5
straps. The 3% static drop is shared 1.0% to the tile and 2.0% to the cluster, because the two
levels' drops add.

Each tile draws 27.2 mW on the sustained workload, 39 mA a rail, and the cluster's drop analysis
takes that current in at one point of each of the tile's supply straps, at the tile's mid-height.
Over the spine's M6 and M7 straps (0.288 um every 5.4 um and 0.544 um every 10.8 um for each rail)
that row of vias gave 3.84% (run cluster_signoff_2). Over the tiles the M6 straps therefore stand
at twice the width and twice the density (0.576 um every 2.7 um for each rail). M7 may be at most
0.64 um wide, so its straps stay at 0.544 um and stand every 5.4 um for each rail over the whole
cluster, and M8 and M9 carry 1.5 um straps every 5 um for each rail with 1 um between them. The
drop is then 1.44% on VDD and 1.76% on VSS, highest at the tiles' own supply points (u_tile_e2 for
VDD, u_tile_w0 for VSS, run signoff_1). Over the tiles the supply takes about half of M6, and
everywhere about a fifth of M7. The cluster's grid carries the current of eight tiles and the spine over the
whole height, while each tile's grid is short and dense. The drop is analysed with the sustained
workload's activity and macro powers of 4.0 mW (256x64), 2.5 mW (256x32), 1.2 mW (32x46) and 2.0
mW (64x64).

Timing budgets
--------------

At the slow corner a ``clk_cluster`` stage has 1.25 ns less 40 ps of uncertainty, with 5% derate
on cells and nets. The first placed timing of each level, with scan flops, clock gates, derate and
uncertainty in, must be within 5% of the period (62 ps) before routing starts.

A tile-to-tile hop takes one sender cycle, from the output register through the receiver's
switch mux into the FIFO. Setup has most of the period. Hold is the risk, because the
receiver's forwarded-clock path through the switch mux and write-clock buffers is longer than
its data path. The output register, clock gate and pins of each transmitter are placed together,
and each gateway link's transmitter and receiver stand beside their tile's pins, so no link
runs along the spine.

Tile port budgets
~~~~~~~~~~~~~~~~~

One set of tile budgets holds in all eight placements, mirrored ones included. Link inputs are
timed against the forwarded clock at the pin and link outputs against the generated clock at the
pin, so neither depends on the tile's own clock tree or on the placement.

======================================  ============  ==========  ==========
ports                                   against       max         min
======================================  ============  ==========  ==========
``*_rx_data``, ``*_rx_valid``           ``*_rx_clk``  550 ps in   -20 ps in
``*_tx_data``, ``*_tx_valid``           ``*_tx_clk``  850 ps out  -20 ps out
``*_rx_full``, ``*_tx_full``            asynchronous  400 ps      none
``load``, ``loading``, ``halted``       ``clk``       600 ps      0
``scan_en``, ``scan_in``, ``scan_out``  ``clk``       600 ps      0
======================================  ============  ==========  ==========

The cluster accepts link data up to 500 ps after its clock at the cluster pin. The edge wires
are 5 um and matched, and 50 ps is allowed for the port buffers, so the tile accepts data 550 ps
after its clock. Data, valid and clock of a link each take one held port buffer into the tile, a
BUFx6f for the clock and the west, east and north data. The tile's south pins stand over its
memories, and a south data pin reaches its first cell through about 50 um of M5 where the clock
pin has 15 um below the memories, so the south data take a BUFx12f. The tile places its south
port buffers right above the memories at their pins' x. The cluster must send data within 500 ps of its clock (output delay 750 ps).
With 100 ps for the port buffers and wires, the tile sends within 400 ps, an output delay of 850
ps. Inside the cluster a hop then has 150 ps of wire skew between a data bit and its clock. The
minimums leave 40 ps of hold skew between data and clock.

Flat timing with extracted parasitics across both levels and all eight placements confirms the
set.

Cluster ports
~~~~~~~~~~~~~

==================  ===================  ====================
ports               against              budget
==================  ===================  ====================
links, data         forwarded clock      500 ps in, 750 ps out
pass-through bus    ``clk_fabric``       500 ps in and out
stream              ``clk_fabric``       450 ps in and out
test                ``clk_cluster``      2.0 ns in ``shift``
==================  ===================  ====================

Every cluster input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

Scan
----

Each tile has two chains and the spine eight, with at most 1,500 flops a chain. Tile index n
(0 to 3 west, 4 to 7 east) owns chains 2n and 2n+1, and the spine owns chains 16 to 23. Every
chain has its own ``scan_in`` and ``scan_out`` port. The first synthesis gave 2,180 registers a
tile, about 1,090 a chain, and the spine's estimate of 6,400 flops gives 800 a chain. Chains are
stitched by location after the first global placement.

Scan is full but for 136 flops, which are a miss against the requirement of full scan. They are
the Gray write pointers of the link receive FIFOs (6 bits in each of the 16 tile FIFOs, 5 bits in
each of the 8 gateway FIFOs). Their clock is the sender's gated clock, which may not run, so they
take the receiver's reset asynchronously, and the kit has no scan flop with an asynchronous reset.
The floorplan and scan check fails on any other flop without scan.
