# Ottawa-DSPC

Ottawa-DSPC is an eight-tile DSP array cluster for a programmable baseband and media processor, in
ASAP7 at 800 MHz. Each tile is a hardened partition with a five-stage RV32IM core, a 512-instruction
memory, 2 KiB of data memory and a statically configured switch for two circuit-switched networks
of 32-bit source-synchronous links. The eight tiles stand in four mirrored pairs about a vertical
spine, which holds the per-tile clock dividers, a gateway between the tiles and two 64-bit
AXI4-Stream ports on the fabric clock, and the register stations of a 288-bit pass-through bus.

![Routed cluster, 200 x 400 um: eight tiles about the spine, gateway links beside the tiles, dispatch at mid-height, stream buffers at the south end](doc/images/cluster_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (partitioning, clocking, floorplan and the
derived margins) and [doc/interface.rst](doc/interface.rst) (ports, registers, link and load
protocols, resets). The review of the plan is in [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the sign-off command or the project's own checks, on the runs named in
[runs/runs.csv](runs/runs.csv), and slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV) unless
stated. The memory macros have typical views only, so figures that rest on them are estimates.
Every figure below is from run signoff_2, one `make signoff` on a clean checkout of commit 713e151
(tile_signoff_11 and cluster_signoff_6, then the project's checks); its record is
[runs/signoff_2.rst](runs/signoff_2.rst). The design is that of release 1.0 (85bf76c), and the
sign-off figures equal those of run signoff_1.

| target | requirement | measured | run, commit |
|---|---|---|---|
| function | testbench passes, RTL and netlists | 12 of 12 runs on the cluster and every tile copy; gate simulation of both levels' netlists from four starts | tile_signoff_11, cluster_signoff_6; 713e151 |
| sustained stream | at least 500 words per 1,000 cycles | 985 | cluster_signoff_6, 713e151 |
| mutants | 26 of 30 caught, 14 of 20 in control | 27 of 30 and 20 of 20 (seed 1); survivors 6, 8 and 26 shown equivalent by proofs outside the sign-off command (runs/mutant_survivors_1.rst, runs/mutant_survivors_2.rst) | cluster_signoff_6, 713e151; survivors_2, 0d5d5ea |
| coverage | 90% of lines and branches | 99.5% of lines and 99.2% of branches (cluster bench) | cluster_signoff_6, 713e151 |
| cluster clock, tile | 800 MHz, 40 ps setup uncertainty, hold at SS and FF | setup +28.4 ps, hold +7.9 ps, both modes, SS, TT, FF | tile_signoff_11, 713e151 |
| cluster clock, top | as above, fabric clock 1.0 GHz | setup +74.9 ps, hold +9.4 ps, both modes, SS, TT, FF; clock slew 58.1 ps at TT; `clk_fabric` port skew 26.5 ps | cluster_signoff_6, 713e151 |
| flat timing, 8 placements | every mode and corner, ports within budget | every session passes; setup +62.7 ps, hold +7.9 ps; every tile port within budget (worst link input 546.5 ps against 550 ps) | flat-timing in signoff_2, 713e151 |
| `full` paths | at most 2.5 ns flat | 588.2 ps worst (tile to tile, column) | flat-timing in signoff_2, 713e151 |
| chip floorplan (drop-in) | links, bus and `full` loops close between clusters abutted east to west and across the chip's channel below each row | 560 east-west pairs abut; 856 north-south pairs cross the channel straight at 19 rows (least, 5.13 um) and 119 rows (greatest, 32.13 um), and 186 pins face it; links and bus close at SS, TT and FF; 24 `full` loops, worst 758.0 ps against 2.5 ns; `clk_fabric` skew between clusters up to 143 ps | drop-in in signoff_2, 713e151 |
| cells | about 209,000 | 177,120 (8 x 15,624 + 52,128) | targets in signoff_2, 713e151 |
| SRAM macros | 42 | 42 | targets in signoff_2 |
| tile size | 24,000 cells planned | 11,283 synthesized, 15,624 placed | tile_signoff_11 |
| spine size | 17,000 cells planned | 28,302 synthesized, 52,128 placed (11,228 hold buffers, 11,871 repeaters) | cluster_signoff_6; cells-by-class on its layout |
| SLVT share | at most 28% | 8.7% | targets in signoff_2 |
| tile utilization | 53% at the start | 52.2% | targets in signoff_2 |
| outline | about 1:2, die area at most 84,000 um2 | 200 x 400 um (80,000 um2), 1:2.00; tile 61.992 x 94.5 um (5,858 um2) | targets in signoff_2; tile_signoff_11 |
| channels | at most 10 um | 3.996 um | targets in signoff_2 |
| pass-through | at most 3 fabric cycles | 3, two stations a direction | bench; targets in signoff_2 |
| IR drop | 3% flat, 1.0% tile, 2.0% cluster, at every bump phase | tile 0.50% (VDD), 0.86% (VSS); cluster at the hand-off phase 1.44% (VDD), 1.76% (VSS) with each tile's 27.2 mW, sum 1.94%, 2.62%; at the worst of eight bounding phases in y (bumps 40.58 um up) VSS 1.92%, sum 2.78% | tile_signoff_11; cluster_signoff_6; ir-sum and cluster-ir-phases in signoff_2 |
| DRC, LVS | no class beyond a stock block's | tile clean; cluster LVS clean, DRC no class beyond a stock block's | tile_signoff_11; cluster_signoff_6 |
| sign-off | SIGNOFF PASS at both levels | tile PASS; cluster PASS | tile_signoff_11, cluster_signoff_6; 713e151 |

Release 1.1 is commit 713e151 and is signed off. One `make signoff` on a clean checkout of it
(run signoff_2) passed at every level, SIGNOFF PASS for the tile in tile_signoff_11 and for the
cluster in cluster_signoff_6, and in every project check: the tile's equivalence, both target
checks, flat timing, the IR sum, the drop at the eight bump phases that the feed point survey
names, the scan shift, the four-state runs, the pin map and the drop-in check with the chip's
channel. `signoff run
--release` then passed at both levels on that build, with `signoff/pending` empty
([runs/release_1_1.rst](runs/release_1_1.rst)). The cluster is handed off for a chip in which
clusters abut east to west and every row has a channel of the chip below it, which carries the
stream, clock, reset and test wiring to the south edge and which links and bus cross straight
(*Ottawa-DSPC integration notes*, Chip floorplan). Release 1.0 (85bf76c, the same design) was not
signed off, because its drop-in check assumed clusters stacked with no channel
([runs/release_1.rst](runs/release_1.rst)).
The RTL is frozen at commit 7056033 (the link receiver's write pointer); later RTL changes need a
reason recorded in `runs/`.

Work on release 1.2 (the same RTL, outline, pins and targets, with fewer cells that do no logic) is
on the main branch. One `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 1bcb31f
(run signoff_3, [runs/signoff_3.rst](runs/signoff_3.rst)) passed every level and every project
check, with `signoff/pending` empty; the release runs (`signoff run --release`) on that build are
still to be made, so release 1.1 stays the signed-off release. Its goals stand in the sign-off configurations and in
`make cells-goals`. The causes and the first fixes are in
[runs/cells_by_class_2.rst](runs/cells_by_class_2.rst) (hold repair pads only the ends under its
margin, with RVT delay cells; the gateway's receive FIFO words are delayed once ahead of their
fanout; both levels' hold ECOs time on the sign-off's own parasitics; the tile's south port buffers
are held above its memories), and the closure in
[runs/cells_by_class_3.rst](runs/cells_by_class_3.rst) (every layout stage reads parasitics before
its constraints; each tile's north receive clock is a clock of its own; a setup ECO by resizing;
the global placement keeps none of its own repair buffers; the resets are asynchronous in shift as
in func). On the layouts of commit b932201 the tile has 13,912 placed cells with 1,094 hold buffers
and 1,178 repeaters (release 1.1: 15,624, 2,696 and 1,409), and the spine 49,921 with 2,278 and
18,499 (52,128, 11,228 and 11,871). The tile's whole sign-off (tile_signoff_16: setup +26.3 ps,
hold +6.1 ps, 27.10 mW, clock slew 29.3 ps) and the cluster's (cluster_signoff_8: setup +21.0 ps,
hold +10.0 ps, 250.19 mW, clock slew 35.0 ps, drop 1.76%) passed every check and every goal but the
comparison with release 1.1's recorded figures, which the recorded run writes again (and, at the
cluster, the levels check, which takes the tile's verdict). Flat timing
on these layouts passed every session (worst link input 515.7 ps against 550).

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. OpenROAD, KLayout, Verilator, Yosys and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7` are used as installed. `build/` holds every result and may be a link
to a cache folder. The hold ECO of each level times on the sign-off command's own extraction, so
`make` runs `signoff run --only corners,parasitics` on each routed layout before its ECO.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command on the design and testbench with coverage and mutants, the tile's
flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the equivalence of that netlist with the RTL, the early sign-off
of both levels, and the floorplan and scan target check.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make` | both levels from RTL to their hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin map) in `build/handoff` |
| `make pin-map`, `make pin-map-check` | the cluster pin map from the routed DEF, and its comparison with the committed `doc/cluster_pin_map.csv` |
| `make drop-in` | copies of the cluster beside each other with no gap and above each other across the chip's channel at its least and greatest heights: every pin meets a partner, a stated tie or the channel, and links, bus, `full` loops and the drop at every bump phase close |
| `make feed-points`, `make feed-points-check` | the feed points at the hand-off bump phase and the phases in y that bound the drop, with the survey that names them, and the check that the committed ones are current |
| `make cluster-ir-phases` | the sign-off command's grid, power and drop checks of the cluster at each bounding bump phase, side by side, with the sum with the tile's drop |
| `make handoff-cases` | each hand-off check run once on a bad input, where it must fail for the named reason |
| `make signoff` | every level rebuilt to GDS, then the sign-off command and the project's own checks; with `SIGNOFF_FLAGS=--record` the sign-off command writes its figures to `runs/signoff.csv` |
| `make model` | the link model check (needs the `rumur` package, outside CI) |
| `make four-state`, `make scan-shift` | the four-state reset run and the scan shift through every chain |
| `make flat-timing`, `make targets` | flat timing across both levels, and the targets the sign-off command does not measure |
| `make cells-by-class` | the placed cells of both levels by the flow step that added them |
| `make cells-goals` | the hold buffers and repeaters of both levels against the goals of release 1.2, failing on a miss |

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL: `core/`, `tile/`, `spine/`, and wrappers in `lib/` |
| `models/` | simulation models of the four memory macros and three kit cells |
| `tb/`, `tests/` | the self-checking testbench, generated cases, unit benches, four-state and scan benches |
| `model/` | the reference model, the assembler for test programs, the link model |
| `constraints/` | timing constraints by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view scripts by level |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
