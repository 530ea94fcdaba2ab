First placement of the tile
===========================

The tile was first laid out at 60.048 x 104.22 um, with the height set by the instruction memory
above the pair of data banks (42 um each) and the outer link pins between them. Global placement,
scan stitching, electrical repair and setup repair ran at the slow corner with ideal clocks, 5% OCV,
10% on the macros and 40 ps of setup uncertainty. Timing met, but the floorplan check measured the
start utilization of the standard cells over the rows at 47%, against 53% in the plan.

The width was cut to 55.944 um (1,036 sites), which takes about 420 um2 of rows away and brings the
start utilization to 52.8%. The north and south pins still fit east of the memories at a pitch of
0.192 um. The same run added the routing-layer setting (M2 to M5) that the check asks for.

.. code-block:: text

   ok    start utilization 52.8% in [50%, 56%]
   ok    placed utilization 54.7% at most 70%
   ok    2156 scan flops fit 2 chains of 1500

=============================  ==================  ==================
figure                         60.048 um wide      55.944 um wide
=============================  ==================  ==================
start utilization (rows)       47%                 52.8%
design area at placement       3,518 um2           3,520 um2
worst setup slack, all groups  +48.7 ps            +41.7 ps
worst setup slack, clk         (not recorded)      +41.7 ps
worst hold slack, ideal        -2.7 ps             -3.5 ps
cells, taps aside              12,203              12,243
SLVT share                     (not recorded)      5.5%
=============================  ==================  ==================

The worst clk path runs from the execute operand select through the multiplier's carry-save rows
into ``u_core.u_multiplier.product_sum[35]``. Hold is negative only before the clock tree and hold
repair, and is not judged at this stage. ``signoff run --early`` on ``build/tile/place.def`` gives
SIGNOFF PARTIAL with lock, placement taps, constrained, exceptions and sdc passing. Routing, the
clock tree, IR drop and the full timing run were not reached. The floorplan check's scan-chain step
failed to start, because the check does not pass the top name to the chain tracer; the tracer run
alone finds two chains of 1,078 flops each with their outputs on ``scan_out``.
