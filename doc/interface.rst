Ottawa-DSPC interface
=====================

This document gives what is seen at the ports and registers of the cluster
(``dspc_cluster``) and of its hardened tile (``dspc_tile``). It is the reference
for the testbench and the reference model. Sizes and margins are derived in
*Ottawa-DSPC plan*.

Cluster ports
-------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===========  ==========================================================
port                   dir    clock        description
=====================  =====  ===========  ==========================================================
``clk_cluster``        in                  cluster clock, 800 MHz in ``func``, 200 MHz in ``shift``
``clk_fabric``         in                  fabric clock, 1.0 GHz, asynchronous to ``clk_cluster``
``rst_cluster_n``      in     async        reset of the cluster clock domain, active low
``rst_fabric_n``       in     async        reset of the fabric clock domain, active low
``test_mode``          in     static       1 in scan modes, 0 in ``func``
``scan_en``            in     clk_cluster  scan shift enable
``scan_in[23:0]``      in     clk_cluster  scan chain inputs
``scan_out[23:0]``     out    clk_cluster  scan chain outputs
=====================  =====  ===========  ==========================================================

With ``test_mode`` at 1, every register is clocked from ``clk_cluster``: the
dividers pass it undivided, the fabric domain and the pass-through stations
are clocked from it, every input FIFO's write side is clocked from its own
tile clock, and every forwarded clock toggles on every edge. ``test_mode`` is
static in operation and 0 in ``func``.

Scan chains are stitched after placement. In the RTL, ``scan_out`` is driven
low and ``scan_in`` and ``scan_en`` are unused. In the netlist, each ``scan_out``
shows the last register of its chain, and its value outside ``shift`` is not
defined. Chain ``2n`` and ``2n+1`` belong
to tile index ``n``, and chains 16 to 23 to the spine.

Stream ports
~~~~~~~~~~~~

Both ports are AXI4-Stream on ``clk_fabric`` with 64-bit TDATA and no TLAST,
TKEEP, TID or TUSER. A beat is transferred on a rising edge of ``clk_fabric``
where TVALID and TREADY are both 1.

=========================  =====  ======================================
port                       dir    description
=========================  =====  ======================================
``s_axis_tdata[63:0]``     in     inbound beat
``s_axis_tvalid``          in     inbound beat valid
``s_axis_tready``          out    inbound beat accepted
``m_axis_tdata[63:0]``     out    outbound beat
``m_axis_tvalid``          out    outbound beat valid
``m_axis_tready``          in     outbound beat accepted
=========================  =====  ======================================

The outbound port follows the AXI4-Stream rules: once ``m_axis_tvalid`` is 1,
it and ``m_axis_tdata`` hold until the beat is accepted, whatever happens in
the cluster clock domain. Only ``rst_fabric_n`` clears a presented beat.

Pass-through bus
~~~~~~~~~~~~~~~~

=========================  =====  ======  ========================================
port                       dir    edge    description
=========================  =====  ======  ========================================
``pass_south_in[287:0]``   in     north   southbound bus entering the cluster
``pass_south_out[287:0]``  out    south   southbound bus leaving the cluster
``pass_north_in[287:0]``   in     south   northbound bus entering the cluster
``pass_north_out[287:0]``  out    north   northbound bus leaving the cluster
=========================  =====  ======  ========================================

Each direction passes through exactly two registers on ``clk_fabric``, with no
reset, no enable and no clock gate. A value presented at an input before rising
edge ``k`` of ``clk_fabric`` appears at the output after edge ``k+1``, so the bus
takes three fabric cycles from a register in the upstream block to a register
in the downstream block.

Cluster links
~~~~~~~~~~~~~

Each cluster link is named ``<edge><n>_net<k>`` and has the ports below. Edge
is ``west`` or ``east`` with ``n`` the tile row (0 at the south edge, 3 at the
north edge), or ``north`` or ``south`` with ``n`` = 0 for the west column and 1
for the east column. Network ``k`` is 1 or 2.

==========================  =====  =================  =============================================
port                        dir    clock              description
==========================  =====  =================  =============================================
``*_rx_data[31:0]``         in     ``*_rx_clk``       received word
``*_rx_valid``              in     ``*_rx_clk``       received word valid
``*_rx_clk``                in                        forwarded clock of the sender, gated
``*_rx_full``               out    async              receiver full, to the sender
``*_tx_data[31:0]``         out    ``*_tx_clk``       transmitted word
``*_tx_valid``              out    ``*_tx_clk``       transmitted word valid
``*_tx_clk``                out                       forwarded clock, gated
``*_tx_full``               in     async              full of the receiver in the neighbor cluster
==========================  =====  =================  =============================================

The links connect to the tiles as follows.

===========  ==================  =================  ====================================
edge         cluster link        tile               tile side
===========  ==================  =================  ====================================
west         ``west<n>_net<k>``  ``u_tile_w<n>``      outer
east         ``east<n>_net<k>``  ``u_tile_e<n>``      outer
north        ``north0_net<k>``   ``u_tile_w3``      north
north        ``north1_net<k>``   ``u_tile_e3``      north
south        ``south0_net<k>``   ``u_tile_w0``      south
south        ``south1_net<k>``   ``u_tile_e0``      south
===========  ==================  =================  ====================================

Inside the cluster, the north side of tile row ``n`` connects to the south side
of row ``n+1`` in the same column. On network 1, the spine side of ``u_tile_w<n>``
connects to the spine side of ``u_tile_e<n>``. On network 2, the spine side of
every tile connects to the gateway.

Link protocol
-------------

A link carries one 32-bit word per cycle of the sender's clock. The sender
loads its output register at its clock edge ``k`` and sets ``valid``. The
forwarded clock is the sender's clock gated by ``valid`` and by the direction
mask, so edge ``k+1`` appears on ``tx_clk`` and writes the word into the
receiver's input FIFO. The output register is always empty or reloaded after
edge ``k+1``, so every edge on a forwarded clock carries exactly one word. The
forwarded clock does not toggle while nothing is sent. Nothing in the receiver
depends on it running.

``full`` is computed on the receiver's own clock. It is 1 while the free
entries of the input FIFO, counted against the write pointer as seen through
its synchronizer, are at most F. The sender synchronizes ``full`` with two flops
and does not load a new word while its synchronized ``full`` is 1. The load
decision uses the second synchronizer stage directly, and reset never clears
the synchronizer to 0.

==================================  =========  ===========  =======================
receiver                            entries    F            ``full`` when used >=
==================================  =========  ===========  =======================
tile input FIFO (either network)    32         20           12
gateway receive FIFO (per tile)     16         9            7
==================================  =========  ===========  =======================

Used counts the words in the FIFO and its head buffer, as the occupancy at
0x800 and 0x804 does.

Words on a link are delivered in order, and none is lost or duplicated,
whatever the ratio of the two clocks. ``full`` is also 1 in each of these cases:

* the receiver is in reset or about to enter it (see Resets);
* the receiver's write side is held in reset after a reset ends (16 receiver cycles);
* the direction is not the one that the receiver's switch selects for that network;
* the receiver is changing its input select (see Switch).

The ``full`` wire of every link is asynchronous at both ends.

Tile ports
----------

Every tile port name below is the same in all eight placements. Sides are
``north``, ``south``, ``spine`` and ``outer``.

==================================  =====  ===================================================
port                                dir    description
==================================  =====  ===================================================
``clk``                             in     tile clock from the tile's divider
``rst_n``                           in     reset of the cluster clock domain, asynchronous
``load``                            in     load request from the gateway, on ``clk``
``loading``                         out    tile is ready for its image
``halted``                          out    core has halted
``test_mode``                       in     scan test mode
``scan_en``                         in     scan shift enable
``scan_in[1:0]``                    in     scan chain inputs
``scan_out[1:0]``                   out    scan chain outputs
``<side>_net<k>_rx_data[31:0]``     in     as the cluster link
``<side>_net<k>_rx_valid``          in     as the cluster link
``<side>_net<k>_rx_clk``            in     as the cluster link
``<side>_net<k>_rx_full``           out    as the cluster link
``<side>_net<k>_tx_data[31:0]``     out    as the cluster link
``<side>_net<k>_tx_valid``          out    as the cluster link
``<side>_net<k>_tx_clk``            out    as the cluster link
``<side>_net<k>_tx_full``           in     as the cluster link
==================================  =====  ===================================================

``load`` is driven by the gateway on ``clk_cluster`` and ``loading`` and
``halted`` are read there. The tile clock is divided from ``clk_cluster`` by
clock gates, so these signals are synchronous to both.

Tile core
---------

The core executes RV32IM (user-level integer instructions and the M
extension) from address 0 after each load. There are no interrupts, no CSR
instructions and no privileged instructions.

================================  ============================================================
instruction                       behaviour
================================  ============================================================
ECALL, EBREAK                     halt
CSR instructions, any other code  illegal: halt
FENCE, FENCE.I                    no operation
MUL, MULH, MULHSU, MULHU          RISC-V results
DIV, DIVU, REM, REMU              RISC-V results, including division by zero and overflow
================================  ============================================================

A halted core stops fetching and raises ``halted``. Every instruction before the
halting one completes. ``halted`` stays 1 until the next load begins or the
tile is reset, and falls at the first tile clock edge at which ``load`` is 1.
While ``halted`` is 1, the tile drops every word in either input FIFO, including
those already there when it halted, so its senders never stall behind it.

The core issues one instruction each tile cycle. Every result is forwarded to
the instructions behind it. An instruction that uses the result of a load or a
multiplication directly before it waits one cycle, and no other dependent
instruction waits. A branch that is not taken takes one cycle, and a taken
branch or a jump two. A division holds execute until its result is ready, and
the network ports and byte and halfword stores stall as described below.

Program counter and instruction memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction memory holds 512 instructions at byte addresses 0x000 to
0x7FC. The PC is 11 bits wide and wraps from 0x7FC to 0x000. The link address
of JAL and JALR and the result of AUIPC are formed from this 11-bit PC, with
bits 31:11 at 0. The link address of a JAL or JALR at 0x7FC is 0x000. Bits
1:0 of a jump or branch target are ignored (no misaligned-fetch exception), and
so are its bits 31:11.

Registers x1 to x29 are 0 when the core starts after a load.

Data memory and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Loads and stores use address bits 11:0 and ignore the rest. A word access
ignores address bits 1:0, and a halfword access bit 0.

===============  ====================================  =========================================
address          content                               access
===============  ====================================  =========================================
0x000 to 0x7FF   data memory, 2 KiB, two banks         read and write, byte, halfword and word
0x800            network 1 input FIFO occupancy        read only, 0 to 32
0x804            network 2 input FIFO occupancy        read only, 0 to 32
0x808            synchronized ``full`` of the outputs  read only, see below
0x80C            cycle counter                         read only
0x810 to 0xFFF   none                                  reads return 0
===============  ====================================  =========================================

The data memory is not cleared by reset or load. Stores to the status
addresses, and to 0x810 and above, have no effect. Byte and halfword loads of a
status word return its addressed bytes.

Status 0x808 holds, for network 1 in bits 3:0 and for network 2 in bits 7:4,
the synchronized ``full`` of the north, south, spine and outer transmitters, in
that order from the least significant bit. The cycle counter counts tile
clock cycles from the end of the last load and wraps at 2^32. Occupancy counts
the words that a read of x30 or x31 could pop, in the FIFO and its head buffer.

Byte and halfword stores read the word, merge and write it the following
cycle. Any load or store in the instruction directly behind such a store
waits one cycle. The outcome is the same as for a store of the bytes alone.

Network ports
~~~~~~~~~~~~~

Registers x30 and x31 are the ports of networks 1 and 2. They are not stored.

* A read of x30 or x31 as a source operand pops the head word of that network's
  input FIFO. The pop happens when the instruction leaves execute. Execute
  stalls while the FIFO is empty.
* An instruction that names the same port in both source fields pops one word
  and uses it for both.
* An instruction that names x30 and x31 as its two sources pops one word from each.
* An instruction with x30 or x31 as its destination pushes its result into that
  network's output register at writeback. Writeback stalls while the
  synchronized ``full`` of any direction in that network's output mask is 1.
* With an output mask of 0, a push completes and the word is discarded.
* A pop or push never happens for an instruction that is squashed by a taken
  branch or jump, or that follows a halting instruction.

x1 to x29 are ordinary registers. x0 reads as 0.

Switch
~~~~~~

The switch has one setting per network.

======  ==========================================================
bits    field
======  ==========================================================
1:0     input select: 0 north, 1 south, 2 spine, 3 outer
3:2     ignored
7:4     output mask: bit 4 north, 5 south, 6 spine, 7 outer
31:8    ignored
======  ==========================================================

After reset both settings are 0x00000002 (input from the spine, no output).
Settings written by a load take effect when the load ends. During a load,
network 2's input is forced to the spine.

Only the selected direction's forwarded clock writes the input FIFO. Every other
direction sees ``full`` = 1. Before the input select of a network changes, its
FIFO shows ``full`` on every direction for 20 tile cycles, so that every sender
has stopped and every forwarded clock is low. The select then changes, and
``full`` returns to its computed value. This also applies when a load forces
network 2's input to the spine. A reset during a select change abandons the
change, and the closing before the reset serves as its quiet period.

Loader and load protocol
~~~~~~~~~~~~~~~~~~~~~~~~

A load replaces the tile's instruction image and switch settings. The host
starts it with a gateway register write (``LOAD``, below). The sequence is:

1. The gateway discards any word waiting in its holding register for the tile,
   holds back further words for the tile, and raises ``load`` once the low time
   of step 4 has passed.
2. On a rising edge of ``load``, at any time, the tile drops ``loading``, holds its
   core in reset, clears ``halted``, and forces network 2's input to the spine.
3. From the next tile edge on, network 2's FIFO shows ``full`` on every
   direction for the quiet period (see Switch). Once ``full`` has returned to
   its computed value, the tile waits 4 of its cycles for words already in
   flight, discards every word in its network 2 input FIFO, and sets the loader
   to expect an address word.
4. The tile raises ``loading``. Once the gateway has seen ``loading`` at 0 and
   then at 1, it drops ``load`` and releases the tile's words. ``load`` then
   stays 0 for at least 7 ``clk_cluster`` cycles, longer than any tile cycle
   (divide-by-4 and the two edges that a ratio change withholds), because the
   tile starts a load only on a rising edge of ``load`` seen on its own clock.
5. The loader takes pairs of an address word and a data word from network 2.
6. The end address closes the load. The tile drops ``loading``, applies the
   switch settings, clears the cycle counter and starts its core at address 0.

==============  =======================================================
address word    target of the data word that follows
==============  =======================================================
0x0000_0000     instruction 0 (byte address 0x000)
to 0x0000_01FF  instruction 511 (byte address 0x7FC)
0x0001_0000     switch setting of network 1
0x0001_0001     switch setting of network 2
0xFFFF_FFFF     end of the load; no data word follows
any other       the data word that follows is discarded
==============  =======================================================

Each data word replaces exactly one instruction and leaves the other instruction
of its memory row unchanged. Instructions and switch settings that are not
loaded keep their old values. A new ``LOAD`` for a tile whose load is in progress restarts it from step 1.
A tile leaves reset with its last sample of ``load`` at 0, so a ``load`` raised
while the tile is in reset starts a load once the tile leaves it.
Instructions written before the restart stay written, and switch settings
written before it are discarded. A ``LOAD`` for a running tile resets its core,
so a word that the program has popped and not yet pushed is lost. The quiet period of the switch runs at every
start of a load, whatever network 2's select was.

Gateway
-------

The gateway exchanges beats between the stream ports and the spine-side
network 2 link of every tile. It runs on ``clk_cluster`` apart from the stream
ports and their buffers' fabric sides.

Beat format
~~~~~~~~~~~

=============  ====================================================
bits           field
=============  ====================================================
31:0           word
34:32          tile index: 0 to 3 for ``u_tile_w0`` to ``u_tile_w3``, 4 to 7 for ``u_tile_e0`` to ``u_tile_e3``
39:35          0
47:40          register address
59:48          0
63:60          kind
=============  ====================================================

=====  =========  ================================================================
kind   direction  meaning
=====  =========  ================================================================
0      inbound    word for tile n, sent on its network 2 link
1      inbound    gateway register write: register address, tile n, word = value
2      inbound    status request: register address, tile n
0      outbound   word received from tile n
3      outbound   status reply: register address and tile n as in the request, word = value
=====  =========  ================================================================

Inbound beats of any other kind are discarded. Fields that are 0 above, and the
register address of a kind 0 beat, are ignored on input and 0 on output.

Gateway registers
~~~~~~~~~~~~~~~~~

=========  =========  ========  ===============================================================
address    name       scope     write
=========  =========  ========  ===============================================================
0x00       LOAD       tile n    start (or restart) a load of tile n; the word is ignored
0x01       DIVIDE     tile n    bits 1:0: 0 divide by 1, 1 by 2, 2 by 4, 3 by 4
0x02       TIMEOUT    all       bit 0: 1 enables the 4,096-cycle timeout, 0 disables it
other                           ignored
=========  =========  ========  ===============================================================

After reset every divider is at divide-by-1 and the timeout is disabled. A
written ratio is stored at once and applied by the tile's divider while the
tile's ``loading`` is 1. A change starts where the old ratio gives a tile edge,
withholds that edge and the next root edge, and gives an edge at the new ratio
before another change can start, so tile edges are at most 6 ``clk_cluster``
cycles apart. Writing the ratio already applied (3 and 2 alike) changes nothing.

Status requests
~~~~~~~~~~~~~~~

=========  ==================================================================
address    reply word
=========  ==================================================================
0x00       bit 0 ``load`` or a waiting ``LOAD``, bit 1 ``loading``, bit 2 ``halted``, bits 5:4 ratio applied by the divider (0, 1 or 2), bits 9:8 ratio stored as written
0x01       words for tile n dropped (halted tile or timeout), wraps at 2^32
0x02       words sent to tile n, wraps at 2^32
0x03       words taken from tile n's receive FIFO towards ``m_axis``, wraps at 2^32
0x04       bit 0 the TIMEOUT setting
other      0
=========  ==================================================================

The counters at 0x01 to 0x03 are 0 after ``rst_cluster_n`` and keep their
values through ``rst_fabric_n``.

Dispatch and its order
~~~~~~~~~~~~~~~~~~~~~~

Inbound beats are taken in the order received, at most one each
``clk_cluster`` cycle. Register writes and status requests act in that order.
A beat that cannot be taken waits at the head and holds back every beat behind
it, register writes and status requests included. A status request at the head
waits until the previous reply has left for the outbound buffer, and is
answered with the values of the cycle in which it is taken. Register writes and
discarded kinds never wait.

A word for tile n moves into that tile's one-word holding register, and from
there onto the link when the tile's synchronized ``full`` is 0 and status 0x00
bit 0 is 0. While a word waits in a holding register, beats behind it go on,
unless one is another word for the same tile, which waits at the head until the
holding register is free. So words for one tile keep their order, and words for
different tiles may overtake each other.

The host must send each tile its words in an order that the tiles' dataflow
consumes (for example round by round). A word at the head whose tile waits for
words behind it, directly or through other tiles, stops the inbound path. The
host must send no word to a tile between ``rst_cluster_n`` and that tile's
first ``LOAD``, because the tile neither reads nor drops such words.

A word for a tile whose ``halted`` is 1 and whose status 0x00 bit 0 is 0 is
dropped at once and counted, and so is a word already waiting in the holding
register when the tile halts. With the timeout enabled, a word that has waited
4,096 ``clk_cluster`` cycles in a holding register is dropped and counted,
whether it waits for ``full`` or for a load. A word discarded by a ``LOAD``
write is not counted. A ``LOAD`` written while status 0x00 bit 0 is 1 discards
the holding register and joins the load under way or waiting. With the timeout
disabled, a word waits as long as its tile runs without reading it, and only
the tile reading its words or halting, or ``rst_cluster_n``, frees a word at
the head. The inbound port applies backpressure once the inbound buffer is
full.

Outbound beats come from the eight receive FIFOs and from status replies. The
gateway takes one each ``clk_cluster`` cycle, round-robin over the tiles in
index order with status replies as a ninth source. The order between words
of different tiles, and between words and status replies, is therefore free.
Words from one tile keep their order.

Inbound and outbound buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction is buffered in one two-clock 64x64 FIFO. The inbound port
accepts beats while its buffer has room. The outbound port presents a beat as
soon as its buffer holds one.

Resets
------

A reset is asserted on a domain's reset port and released synchronously in
that domain. ``rst_cluster_n`` must be held low for at least 64 ``clk_cluster``
cycles at power-up, with the clock running, and for at least 2 cycles in
operation. ``rst_fabric_n`` must be held low for at least 4 ``clk_fabric`` cycles.

Closing before reset
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. When
``rst_cluster_n`` falls, each domain of the cluster clock first closes its ports
and then enters reset:

* within 3 ``clk_fabric`` cycles, ``s_axis_tready`` is 0;
* within 3 ``clk_cluster`` cycles, every ``rx_full`` of the gateway is 1, and within
  3 ``clk_cluster`` cycles plus 3 of its own cycles, every ``rx_full`` of every tile is 1;
* 20 of its own cycles after its ``rx_full`` is 1, the domain's logic enters reset. Words already sent by
  a neighbor reach the FIFO in that time.

A short pulse is stretched to complete this sequence. The tiles take the reset
request from the gateway's cluster side, which holds it for at least 24
``clk_cluster`` cycles, so a tile at divide-by-4 never misses a short pulse. Beats accepted and words
received before the reset are then dropped as stated below.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =======================================================================
reset                    effect
=======================  =======================================================================
``rst_cluster_n`` alone  Every tile, divider and the gateway's cluster side are reset. Words in the
                         tiles' FIFOs and output registers, the gateway's holding registers and
                         receive FIFOs, and both 64x64 buffers are dropped. A beat already presented
                         on ``m_axis`` stays presented until accepted. The pass-through bus is unaffected.
``rst_fabric_n`` alone   The stream ports' fabric sides and both 64x64 buffers are reset and their
                         words dropped. ``m_axis_tvalid`` and ``s_axis_tready`` fall within 3
                         ``clk_fabric`` cycles. Tiles, dividers and holding registers
                         keep their state. The pass-through bus is unaffected.
=======================  =======================================================================

Each side of a 64x64 buffer keeps its port closed (``s_axis_tready`` 0, or no
beat taken towards the tiles, or ``m_axis_tvalid`` 0 for a beat not yet
presented) until both sides are out of reset. After a tile's reset, its input
FIFOs' write sides are held in reset with ``full`` at 1 for 16 tile cycles,
and ``full`` falls two cycles after that. After ``rst_cluster_n`` ends, the tiles
run no program until they are loaded.

The first transfer after a reset ends is accepted normally: a beat presented on
``s_axis`` in the first cycle that ``s_axis_tready`` is 1 is taken, and a word sent
on a link in the first cycle that ``rx_full`` is 0 is stored.
