Load restart at a divided tile clock (load_restart_1)
====================================================

Commit f6a55f2 changes the RTL after the freeze, in the gateway's load handshake
(``rtl/spine/dspc_gateway_tile.sv``), because a ``LOAD`` that restarts a load a few words in
could hang the whole inbound path.

Cause
-----

The tile starts a load only on a rising edge of ``load`` that it samples on its own divided
clock. After a handshake the gateway dropped ``load`` and, on a ``LOAD`` written next, raised it
again one ``clk_cluster`` cycle later. With the restart one to three cycles behind the first
handshake, a tile at divide-by-4 saw ``load`` at 1 at two edges in a row, went on with the first
load with ``loading`` at 1, and the gateway waited for ``loading`` to fall for good. The next word
for the tile stayed in its holding register, the one behind it at the dispatch head, and every
later beat for any tile behind that. Across a ratio change the tile clock withholds two more root
edges, so the hang also came at divide-by-1 and divide-by-2.

Fix
---

After a handshake ``load`` stays low for 7 ``clk_cluster`` cycles. A ``LOAD`` written sooner waits
in a new state with the tile's words held back, and status 0x00 bit 0 reads 1 while it waits. No
other place was found where logic on ``clk_cluster`` relies on a tile seeing a short level or edge:
the divider and the gateway read ``loading`` and ``halted`` every root cycle, ``load`` stays high
until the tile answers, and the links cross through their ``full`` synchronizers.

Test
----

Two runs were added to the spine unit bench (``make unit-spine``), whose tile models and real tiles
sample ``load`` on the divided clock. ``load_restart_divided`` (tile models) sends back to back a
``LOAD``, two or four words, a second ``LOAD``, an image of two switch settings with its end
address and a status request, for seven ratio pairs (divide-by-4 with the tile halted, 1 to 2, 2
to 1, 2 to 4, 1 to 4, 4 to 1, and 4 to 1 with four words before the restart).
``real_tile_load_restart`` does the same with the echo program on real tiles at divide-by-4 and
from divide-by-1 to divide-by-2, and checks the echo afterwards. On the gateway of commit d3a66c2:

::

  status request tile 1 address 0 got no reply
  FAIL load_restart_divided 1 of 7 ratio pairs, last from 2 to 2 with 2 words before the restart: started 1 finished 0 state deaddead
  17 passed, 1 failed
  status request tile 2 address 0 got no reply
  status request tile 3 address 0 got no reply
  FAIL real_tile_load_restart

With the fix every run passes (18 and 4 runs). The bench was also run with the low time set to
2, 3, 4, 5 and 6 cycles: it fails at 4 and below (the 4 to 1 pair) and passes at 5 and 6. A tile
raises ``loading`` at one of its edges and the gateway drops ``load`` one root cycle later, so 5
low cycles cover a divide-by-4 cycle with two withheld edges, and 7 leaves two cycles to spare.

Not done: the fabric-reset case (``rst_fabric_n`` alone in the middle of an image, then a reload)
has no run of its own. It ends in the same handshake, and the locked cluster testbench's reset
runs pass on the new RTL in the sign-off run recorded in ``runs/signoff_4.rst``.
