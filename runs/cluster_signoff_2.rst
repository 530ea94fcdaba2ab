cluster_signoff_2: whole sign-off of the 200 x 400 um cluster
=============================================================

The cluster of run cluster_outline_5 (commit 2f449eb) was signed off whole with ``--record``, after
the tile's passing run tile_signoff_8 on the same tile GDS. The run took 68 minutes on four cores.

.. code-block:: text

   SIGNOFF FAIL cluster (not signed off): 23 passed; failed: slack, electrical, goals, record;
   open: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, faults

The goals and record items failed only because their pending rows no longer matched a failure: the
die area of 80,000 um2 meets the goal of 84,000, and the run wrote the cluster's rows of
runs/signoff.csv. Both rows are gone. Gate simulation, crossings, LVS, levels, power, SDC,
constraints and exceptions, which the first whole run failed, pass, and so does the shift hold that
was open (-30.7 ps on the northbound bus inputs).

=======================  ========================  ========================
figure                   cluster_signoff_1         cluster_signoff_2
=======================  ========================  ========================
outline                  219.6 x 439.0 um          200 x 400 um
setup slack, SS          +17.5 ps (func)           -143.1 ps (outputs)
hold slack, all modes    -30.7 ps (shift)          +1.0 ps
clk_fabric port skew     73 ps                     passes
clock slew               passes                    121 ps at TT on 82 pins
static drop VDD, VSS     2.62%, 3.18% (no tiles)   3.84%, 3.61% (tiles at 27.2 mW)
DRC beyond stock         873 (M4.W.3)              653 (M4.W.3)
=======================  ========================  ========================

Five misses remain, each in signoff/pending with its cause. The output setup miss (-143 ps on 71
outputs) comes from hold buffers on the cluster's outputs. In shift the output budgets are taken
against clk_cluster's mean arrival, and the shift stage measured the fabric domain 422 ps before
the mean of the other registers, ahead of its test delay. The eight gateway links' receive FIFOs,
about half of those registers, take clk_cluster in shift through their write-clock muxes, and are
the likely cause of that late mean (not measured alone). The shift stage and the hold ECO then pad
the outputs, up to 12 buffers on one, without seeing func setup. The slew miss is the tiles' south outputs at the cluster's load
(352 ps against 320 ps). The clock slew miss comes from the BUFx4 delay buffers that now balance the
fabric tree, each driving a whole leaf net. The drop is now at the tiles, whose 27.2 mW each cross
the cluster's M6 and M7 straps to the tiles' M5 straps. The M4.W.3 markers remain because the grid's
generated M4 to M5 via took a 96 nm pad on the memories' rails even with one row of cuts.

.. code-block:: text

   fail output_setup/func/SS: -0.14314 ns (at least 0), u_tile_e2/outer_net1_tx_data[28] to east2_net1_tx_data[28]; 71 of 1482 endpoints miss
   fail slew/func/SS: 22 pins over; worst rebuffer41607/A 0.352 ns (at most 0.32), u_tile_w3/south_net1_tx_data[1]
   fail slew/func/TT: 121.25 ps (at most 60), u_gateway.u_inbound_buffer.write_holdoff[2]$_DFFE_PP_/CLK; 82 of 8282 pins over
   fail drop/VDD: 3.8441 % (at most 2), 26.9 mV at u_tile_e1 (163.128, 150.786)
   fail rule/M4.W.3: 653 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The project's own checks on the same layout: flat timing across both levels passes every tile port
budget in all eight placements and every mode and corner, with the ``full`` sums at 723 ps at most
against 2.5 ns, and fails on the same output setup (-116.7 ps) and on shift hold at FF (-57.7 ps on a
gateway receive FIFO's scan input, which the cluster's run with the tile views passes). The IR sum
is 4.35% (VDD) and 4.48% (VSS) against 3%. The targets, the scan shift through every chain of both
routed netlists and the four-state runs pass, and the drop-in check fails on the south edge's
stream, clock and test pins (run handoff_2).

The fixes that the causes point to, none of them built yet:

- the receive FIFOs' test clock taken from a point of the clk_cluster tree that puts them at the
  other registers' arrival, so that the shift outputs need no padding, and a hold ECO that leaves
  paths with little func setup slack alone
- a fixed VIA45 (24 nm M4 pad) on the memories' rails
- BUFx12f delay buffers on the fabric tree
- stronger drive at the tiles' south outputs
- wider or denser M6 and M7 straps over the tiles
