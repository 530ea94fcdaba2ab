cluster_signoff_3: closing the cluster's classes
================================================

The five classes that failed in cluster_signoff_2 were fixed at their causes on the tile and the
cluster, and both levels were signed off whole again: the tile in tile_signoff_9 (913967e), the
cluster in cluster_signoff_3 (dbffa5f) and cluster_signoff_4 (264b3b7). Two whole runs between
them were stopped: the one at 204861f, whose constraints had the form that timed out, and the one
at d5dd735, when the early run of CI failed the exceptions item on the same constraints (below). Each fix was judged first on the routed layout with the flow's own extraction, and the
static drop with an estimate that takes each block's current in as the sign-off command does.

Causes and fixes
----------------

**Output setup in func (-143 ps on 71 outputs).** The tree builder balanced each divider's clock gate
as a sink of its own, which left the tiles' registers, a tile's insertion delay behind the clock pin,
45 to 170 ps before the spine's mean arrival at SS. In ``shift`` every output is timed against that
mean, so each tile output changed early and the shift stage and the hold ECO padded it, up to 12
buffers, which cost the same outputs their setup in ``func``. The clock tree step now puts buffers in
front of each tile's clock pin until the tile's registers are as far after the mean at FF as before
it at SS. A first version aimed at SS alone put the tiles 120 ps late at FF, and the scan inputs into
the tiles then missed hold by up to 215 ps and overfilled the south fence in the shift stage
(detailed placement 38 sites short). With the split, the tiles stand about 25 ps after the mean at SS
and 30 ps before it at FF (60 to 91 buffers in all).

The delay moved the tiles' launches against the gateway's forwarded clocks, and a tile's views time
the data of each side against the receive clocks of every side. At the cluster those are all
clk_cluster, so data from w1 into w0's north side was timed against the gateway's clock at w0's spine
side and missed by 92.6 ps, and 4,378 hold buffers went onto such pairs. The switch never takes data
and clock from different sides (bench run +test=switch_quiet), and the tile's own constraints bound
those pairs at two periods without hold. A first form gave every receive clock pin driven from
inside the cluster a generated clock (40 clocks) and bounded each side's data against the other
sides' clocks. The sign-off command's constraint audit of that form had not finished after 60
minutes, in the whole run (cluster_signoff_3, sdc, constrained, exceptions and clocks not run) and in
the early run of CI alike. Only the gateway's clock at each tile's spine pin of network 2 is now a
clock of its own, with four exceptions: the gateway's words against the tiles' clocks, and the other
sides' words against the gateway's clock. The captures across sides between tiles are timed at one
cycle, as before, and the repair closes them. The early run of CI then failed its exceptions item on
those four lines, whose reason stood only at the head of their block, so each has its own comment
(264b3b7); the audit took 21 minutes there.

**Slew at the tiles' south outputs (352 ps).** Two causes. Hold repair put BUFx2 and BUFx4 hold
buffers right at the output ports, and later repairs sized the ports' BUFx6f down to BUFx2 (393 ps
on the next layout). And a south output's buffer, placed by its logic east of the memories, reached
its pin over the memories by way of the instruction memory's north side, about 150 um (341 ps). The
output port nets are now held during hold repair, the port buffers are held at BUFx6f, and the 68
buffers of the south pins over the memories stand right above them at the pin's x.

**Clock slew on the fabric tree (121 ps at TT).** The delay buffers that balance the fabric tree
are BUFx12f.

**Static drop (3.84% VDD, 3.61% VSS).** The sign-off command's drop analysis takes each tile's 27.2
mW in at one point of each of the tile's supply straps, at the tile's mid-height: the current file of
cluster_signoff_2 shows 2 to 4 mA in each V5 and V6 via of that one row. So the grid over the tiles
was sized for that row. The variants below were compared with an estimate that feeds the grid at the
same 1.5 to 1.6 um feed points and takes each block's power in the same way. It gives 3.82% and
3.57% on the layout of cluster_signoff_2 against the sign-off's 3.84% and 3.61%, and the same 1.42%
and 1.89% as the sign-off on the layout of cluster_signoff_3. Rows A to K were estimated on the
floorplan with the tiles and stream buffers only, the last two on routed layouts with every cell's
power from the sign-off run.

=====================================================================  ============  ============
grid (straps for each rail)                                            VDD           VSS
=====================================================================  ============  ============
A: M6 0.288 um every 5.4, M7 0.544 every 10.8, M8 and M9 1.6 every 8   3.82%         3.57%
B: A with M6 0.576                                                     3.45%         3.26%
C: B with M7 1.088                                                     3.14%         2.87%
E: M6 0.576 every 2.7 and M7 1.088 every 5.4, everywhere               1.98%         1.90%
H: E over the tiles only                                               1.88%         1.82%
K: H with M8 and M9 1.5 every 5 (cluster_signoff_3)                    1.33%         1.42%
K, routed, every cell's power                                          1.42%         1.89%
T: M6 0.576 every 2.7 over the tiles, M7 0.544 every 5.4, M8 and M9    1.44%         1.76%
as K, routed, every cell's power (cluster_signoff_4)
=====================================================================  ============  ============

K's M7 of 1.088 um broke the deck's 0.64 um limit on M7 (71 markers of M7.W.2 in cluster_signoff_3),
which the grid generator did not flag. A narrower M7 in the tiles' own grid left the channels above the top tiles
unrepaired, so M7 gains its density over the whole cluster in T. On the routed layout the
worst drop is now at the south end of the spine, between the two stream buffers.

**DRC (653 M4.W.3).** The tile's grid replaces the generated M4 to M5 via on the memories' rails,
whose M4 pad grew to the rail's 96 nm, by a via of the same bar cut with a 24 nm pad.
cluster_signoff_3 found no M4.W.3 marker.

The tile's routing step also repairs on extracted wires now. Hold buffers sized on global routes had
come out up to 60 ps over at FF on the FIFOs' write data, which left -30.3 ps of setup at SS at the
end of routing; the repair resized nine cells and ended at +17.7 ps.

Results
-------

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL cluster (not signed off): 21 passed; failed: ir, slack, clocks, electrical, sdc,
     constrained, exceptions; open: drc                                   (cluster_signoff_3)
   fail pending/output_setup/func/*: nothing fails under the pending row ...
   fail rule/M7.W.2: 71 of 'Max. horizontal width of M7 : 640nm' ...
   error run: openroad had not finished after 60 minutes ...

In cluster_signoff_3 slack, electrical and ir failed only because their pending rows no longer
matched a failure, and DRC found no M4.W.3 marker but the 71 M7.W.2 markers above. cluster_signoff_4 (78 minutes, ``--record``) passed every item:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4376 s
   PASS  clocks       10 of 10 items passed, 4530 s
   PASS  exceptions   3 of 3 items passed, 4530 s
   PASS  mutants      2 of 2 items passed, 4665 s
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ====================  ====================  ====================
figure                         cluster_signoff_2     cluster_signoff_3     cluster_signoff_4
=============================  ====================  ====================  ====================
setup slack, SS                -143.1 ps (outputs)   +74.1 ps              +36.6 ps
hold slack, all modes          +1.0 ps               +8.7 ps               +8.3 ps
slew, capacitance              22 pins over          pass                  pass
static drop VDD, VSS           3.84%, 3.61%          1.42%, 1.89%          1.44%, 1.76%
DRC beyond stock               653 (M4.W.3)          71 (M7.W.2)           0
constraint audit               pass (53 min)         not finished (60 min) pass (about 55 min)
hold buffers, spine            19,534                11,307                9,792
repeaters, spine               20,214                11,766                19,926
placed cells, spine            68,615                52,250                59,066
clock slew, TT                 121 ps                not run               48.4 ps
=============================  ====================  ====================  ====================

The tile: setup +34.3 ps (was +16.0), hold +6.4 ps (was +9.1), static drop 0.50% and 0.86%, power
27.17 mW, 15,629 placed cells of which 2,575 are hold buffers (run tile_signoff_9).

The denser M7 of the final grid cost the spine 8,160 more repeaters than the layout of
cluster_signoff_3; the cause was not examined. The constraint audit takes about an hour on one
thread, so the cluster's configuration now sets ``patience = 2``. Not done: the drop-in check and
the hand-off views were not rebuilt on these layouts (the cluster's pins are where they were in
run handoff_2). The project's checks on these layouts are in runs/checks_3.rst.
