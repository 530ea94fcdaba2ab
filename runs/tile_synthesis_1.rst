First synthesis of the tile
===========================

The first synthesis of the full tile (``dspc_tile`` with ``MUL_WIDTH`` = 32, the default) gives 11,359
cells, 2,180 of them registers, against the plan's estimate of 24,000. Synthesis reads LVT, RVT and
SLVT at the slow corner, keeps every register of the RTL and holds the functional constraints.

.. code-block:: text

   [FLOW-040] 11359 cells, 2180 of them registers, area 3200.0; the clock of 1250 ps is met
   with 0 ps to spare, by an estimate of the layout
   [FLOW-046] the latest path runs from u_core.execute_select_b[0] to u_core.memory_result[31]

The area includes the five macros (1,608.8 um2), so the standard cells take 1,591 um2. The core alone
gave 8,618 cells with the 32-bit multiplier and 7,647 with the 16-bit one in a trial of the same
script, so the multiplier width moves the count by about 1,000 cells and cannot bring it near the
estimate.

=====================  ===========  ==========  ===========
figure                 estimate     measured    ratio
=====================  ===========  ==========  ===========
cells                  24,000       11,359      0.47
registers              (none)       2,180
SLVT share of cells    28% at most  4.2%
=====================  ===========  ==========  ===========

The count stands well inside the locked ceiling of 48,000 cells, and inside sign-off's 1.5 times the
planned size. The tile outline was sized from this count, not from the estimate. The choice of
``MUL_WIDTH`` is left at 32. Slack at synthesis rests on an estimate of the layout and on the macros'
typical views, so it is an estimate.
