Whole sign-off with the load restart mend (signoff_4)
=====================================================

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit e4a5650, with an empty
build folder, 97 minutes. It laid out both levels once with the gateway's load low time
(``runs/load_restart_1.rst``), the shift budgets of the resets (``runs/shift_ports_1.rst``) and
the slew step of the cluster's hold ECO (``runs/cluster_check_10.rst``), and then ran the sign-off
command and every project check, the tile budgets, the scan cases and the hand-off cases included.

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  FLAT TIMING PASS
  TARGETS PASS
  IR SUM PASS
  TILE BUDGETS PASS: 17 port rows with 146 port settings and 1 exception row with 56 clock pairs
  DROP-IN PASS
  HANDOFF CASES PASS: every check failed on its bad input
  scan_cases: fails as it should: FAIL  no flop without scan but the write pointers (1 others: ...)

Two targets failed, both for one cause in a project script, not in the design::

  scan_chains.py: error: the following arguments are required: --unscanned
  make[1]: *** [Makefile:136: scan-shift-routed] Error 2

The scan tracer had been given a required pattern for the flops allowed off the chains, and the
shift step's own call of the tracer (in the simulator's make include) did not pass it, so
``scan-shift-routed`` and ``four-state-routed``, which depends on it, stopped before simulating.
Commit 1026992 makes the pattern the tracer's default, shared with the floorplan check. On the
same build both then passed::

  dspc_scan_shift_tb: passed, 2 chains, 1094 shift cycles, 19 output bits checked
  dspc_scan_shift_tb: passed, 24 chains, 1094 shift cycles, 654 output bits checked
  seed 1: dspc_reset_x_tb: passed, 9375 samples, fabric phase 50 ps, release at cluster cycle 64
  (seeds 2 to 4 passed as well)

So this run did not pass every target. The whole run that did is signoff_5
(``runs/signoff_5.rst``), on a clean clone of 8dce997, which carries 1026992.

Figures
-------

========================  ====================  ====================
figure                    cluster_signoff_8     cluster_signoff_9
========================  ====================  ====================
commit                    b932201               e4a5650
setup (SS)                +21.0 ps              +75.7 ps
hold (FF)                 +10.0 ps              +10.1 ps
placed cells              49,921                49,716
cell area                 6,761.1 um2           6,762.8 um2
hold buffers              2,278                 2,135
repeaters                 18,499                18,570
power                     250.19 mW             250.45 mW
clock slew (TT)           35.0 ps               34.3 ps
``clk_fabric`` port skew                        25.1 ps
exceptions                44                    42
IR drop (VSS)             1.76%                 1.76%
========================  ====================  ====================

The tile (tile_signoff_17) gave the figures of tile_signoff_16: setup +26.3 ps, hold +6.1 ps,
13,912 placed cells, 2,072.5 um2, 27.10 mW, drop 0.50% and 0.86%. Flat timing passed every
session (setup +26.1 ps, hold +6.1 ps, worst link input 516.0 ps against 550, ``full`` paths at
most 566.1 ps). The link inputs in ``shift``, timed there against the limit's 0 to 2.0 ns, held by
+46.9 ps at FF when the same layout was probed on cluster_check_11's extraction. The cluster bench
covered 99.1% of lines and 98.4% of branches, and caught 27 of 30 mutants and 20 of 20 in control. The drop-in check now finds the greatest channel at 142 rows (38.34 um), and a
``clk_fabric`` skew of 129 ps between clusters (least bus hold +129.9 ps at FF), and the worst
``full`` loop at 731.2 ps. The drop at the worst bump phase is VSS 1.92%, 2.79% with the tile.

Not met, in ``signoff/pending``: full scan (136 write-pointer flops without scan) and the shift
budget of the link inputs at the cluster (bounded as asynchronous, met in flat timing).
