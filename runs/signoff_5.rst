Whole sign-off of the final commit (signoff_5)
==============================================

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 8dce997, with an empty
build folder, 105 minutes. It is the run of ``runs/signoff_4.rst`` again, with the scan tracer's
default pattern of 1026992, so that one whole run covers every target at one commit. The design
files are those of 1026992. Both levels were laid out from the committed files, and the final DEF
of each level equals that of signoff_4 byte for byte (checked by its MD5 sum).

::

  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS floorplan and scan targets of the tile: 0 failed
  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS floorplan and scan targets of the cluster: 0 failed
  FEED POINTS PASS: hand-off phase and 8 bounding phases current
  IR SUM PASS                           (each of the eight bounding phases)
  FLAT TIMING PASS
  TARGETS PASS
  dspc_scan_shift_tb: passed, 24 chains, 1094 shift cycles, 654 output bits checked
  seed 4: dspc_reset_x_tb: passed, 9385 samples, fabric phase 690 ps, release at cluster cycle 64
  PIN MAP PASS: build/handoff/cluster/dspc_cluster_pins.csv equals doc/cluster_pin_map.csv
  TILE BUDGETS PASS: 17 port rows with 146 port settings and 1 exception row with 56 clock pairs
  DROP-IN PASS
  HANDOFF CASES PASS: every check failed on its bad input

Every target of ``make signoff`` passed, and the run ended with no error. The tile's equivalence
of the placed netlist with the RTL was proved (``No difference was found``), the cells goals were
met at both levels (hold buffers 1,094 and 2,135, repeaters 1,178 and 18,570), and the scan cases
failed as they should on a flop without scan. The figures that the sign-off command wrote to
``runs/signoff.csv`` are those of signoff_4, line for line.

Figures
-------

========================  ====================  ====================
figure                    tile_signoff_18       cluster_signoff_10
========================  ====================  ====================
setup (SS)                +26.3 ps              +75.7 ps
hold (FF)                 +6.1 ps               +10.1 ps
placed cells              13,912                49,716
cell area                 2,072.5 um2           6,762.8 um2
power                     27.10 mW              250.45 mW
exceptions                22                    42
========================  ====================  ====================

Flat timing passed every session with setup +26.1 ps and hold +6.1 ps, the worst link input at
516.0 ps against 550 and the ``full`` paths at most 566.1 ps. The worst bump phase is 40.58 um, with
VSS at 1.921% (2.786% with the tile). The drop-in check found the greatest channel at 142 rows,
a ``clk_fabric`` skew allowance of 129.9 ps between clusters and the worst ``full`` loop at
731.2 ps.

Not met, in ``signoff/pending``: full scan (136 write-pointer flops without scan) and the shift
budget of the link inputs at the cluster (bounded as asynchronous, met in flat timing). No
``signoff run --release`` was made on this build.
