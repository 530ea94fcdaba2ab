Clock slew at the memory clock pins
===================================

The fourth whole sign-off of the tile (commit a214698, after the link receiver's write pointer was
changed and the tile rebuilt from synthesis) failed the clock slew limit at the typical corner:

.. code-block:: text

   FAIL  clocks       32 of 34 items passed
           fail slew/func/TT: 71.68 ps (at most 60), g_network[0].u_tx.tx_data[30]$_DFFE_PP_/CLK; 11 of 2183 pins over

The eleven pins share the register leaf near the spine edge onto which the clock tree stage hangs
network 1's FIFO read clock pin (``rclk``). The memory pins are taken off the tree before it is built
and joined to the nearest register leaf afterwards, so the leaf's buffer was sized without the
macro's pin capacitance. Each memory clock pin now gets a buffer of its own (``BUFx4f``) on that
leaf, so the leaf drives one buffer input instead of the macro pin.

=======================================  ============  ============
figure (sign-off, tile)                  before        after
=======================================  ============  ============
worst clock slew at TT                   71.7 ps       within 60 ps
clocks check                             32 of 34      34 of 34
setup slack, func, SS                    +13.1 ps      +28.2 ps
hold slack, worst corner                 +7.2 ps       +7.2 ps
clock skew                               86 ps         77 ps
=======================================  ============  ============

The after column is ``signoff run signoff/tile.toml --only crossings,parasitics,slack,clocks,electrical``
on the rebuilt tile. The crossing entry for the write side's reset was narrowed to the Gray pointer
in the same round, since the binary pointer is no longer a register, and crossings passes.
