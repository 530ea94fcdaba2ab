First whole sign-off of the cluster
===================================

The routed cluster of the record *Cluster scan, clock trees and routing* was signed off whole, with
the tile by its routed views and GDS, in both modes at SS, TT and FF. The configuration was a copy
of the cluster's with the feed points included and the lockup latches allowed. The run took 80
minutes, and the machine never used more than 21 GB of its 48 GB.

.. code-block:: text

   SIGNOFF FAIL cluster (not signed off): 18 passed; failed: gatesim, crossings, power, ir, drc, lvs,
   slack, clocks, sdc, constrained, levels, record; not applicable: frozen, antenna, rebuilt, faults

Layout, function and timing in func pass: placement, macros, grid, routing (no router violation),
electrical, parasitics, corners, exceptions, bench, coverage, mutants, equiv and rtl.

==================  ==========  ==========  ==========  ==========
slack (ns)          setup SS    hold SS     hold TT     hold FF
==================  ==========  ==========  ==========  ==========
func                +0.018      +0.014      +0.009      +0.007
shift               +1.967      -0.031      -0.019      -0.010
==================  ==========  ==========  ==========  ==========

Causes
------

The GDS had the four mirrored east tiles about the wrong origin, because the stream script gave
the tile's abstract by a relative path, which the reader looked for beside the DEF and skipped with
a warning. With absolute paths a separate run of the decks passed lvs (7 of 7 items). Its drc
leaves one judged rule, M4.W.3, with 873 markers inside the tiles' own layout, on the M4 pads of
the tile grid's two-cut V4 arrays (96 nm, an even multiple of the 24 nm width). The deck ran on
194 of the die's 968 windows.

.. code-block:: text

   fail rule/M4.W.3: 873 of 'M4 vertical width may not be an even integer multiple of its minimum
   width' at (196.32, 6.19) in dspc_cluster, (196.10, 6.19) in dspc_cluster ...

Every netlist run of the bench stopped at its check that scan_out stays low out of reset, which
holds for the RTL only. The workload therefore gave no activity, and power and ir could not run.
The bench has since dropped that check.

In shift, 105 pass-through inputs miss hold into the first northbound station by up to 31 ps at
SS. The shift stage met them by 10 ps in its estimate, and the func repairs and routing after it
took that back. Port skew fails on clk_fabric in func (73 ps at SS against 50 ps), between the
stream registers at the south end and the stations. Two constraint faults were mended after the
run: the receive-clock pairs were bounded at 1.25 ns against the ceiling of 1.0 ns (sdc), and the
link inputs in shift were timed for setup with hold cut (constrained, 792 ports), which are now
bounded as asynchronous instead.

With the mended bench, a run of power and ir alone (``--only power,ir``) passed power at 33.6 mW
and failed ir. Both rails drop most at the outbound 64x64 buffer, whose 2.0 mW enter at its own
pins through the few M4 to M5 vias of its macro grid. VSS drops over 2% on 52 more cells at the
south edge beside it, where the nearest VSS bump stands 46 um away, since the VSS bumps start 50 um
from the edge. The tiles add no current here, because the tile has no workload run of its own, so
the drop with them will be larger.

.. code-block:: text

   fail drop/VDD: 2.6244 % (at most 2), 18.4 mV at u_gateway.u_outbound_buffer.u_storage.u_macro (152.46, 20.928)
   fail drop/VSS: 3.1839 % (at most 2), 22.3 mV at u_gateway.u_outbound_buffer.u_storage.u_macro (152.46, 20.928)

The configuration has no [[crossing]] entry yet (1,395 crossings), the tile's GDS has no run of its
own that judged it (levels), and runs/signoff.csv has no cluster row (record).

=========================  ==========================  ===========================
check                      whole run                   after the run
=========================  ==========================  ===========================
lvs                        GDS cells differ (8 tiles)  pass, separate run
drc                        GDS cells differ            M4.W.3 in the tiles, 873
gatesim                    scan_out check stops runs   bench mended, not rerun
power, ir                  no workload activity        33.6 mW, ir 2.62% / 3.18%
sdc, constrained           1.25 ns bound, port_hold    constraints mended, not rerun
=========================  ==========================  ===========================

Figures: 58,857 standard cells (7,654 um2, 57.2% utilization with the tiles), 769,831 um of wire on
M2 to M7, mean clock arrival 0.671 ns (clk_cluster) and 0.378 ns (clk_fabric) at SS, clock slew
54.8 ps, 985 words per thousand cycles on the stream.

After the run, ``signoff run signoff/cluster.toml --only gatesim,levels`` (run cluster_gatesim_2, commit
ea62871) passed both checks on the same routed cluster: every bench run on both netlists from three
random starts and from all ones, and the levels check against the tile's passing run
tile_signoff_5. The crossing entries added to the configuration pass the crossings check (10 of 10
items), and the early run in CI passes sdc, constrained and exceptions on the mended constraints.
