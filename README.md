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
Every figure below is from run signoff_5, one `make signoff` on a clean checkout of commit 8dce997
(tile_signoff_18 and cluster_signoff_10, then the project's checks); its record is
[runs/signoff_5.rst](runs/signoff_5.rst).

| target | requirement | measured | run, commit |
|---|---|---|---|
| function | testbench passes, RTL and netlists | 12 of 12 runs on the cluster and every tile copy; gate simulation of both levels' netlists; spine unit bench 20 and 4 runs, load restarts at divided clocks included | tile_signoff_18, cluster_signoff_10; 8dce997; `make unit-spine` at 8daae3e |
| sustained stream | at least 500 words per 1,000 cycles | 985 | cluster_signoff_10 |
| mutants | 26 of 30 caught, 14 of 20 in control | cluster 27 of 30 and 20 of 20 (seed 1); survivors 6, 8 and 26 shown equivalent by proofs outside the sign-off command (runs/mutant_survivors_1.rst, runs/mutant_survivors_2.rst) | cluster_signoff_10 |
| coverage | 90% of lines and branches | 99.1% of lines and 98.4% of branches (cluster bench) | cluster_signoff_10 |
| cluster clock, tile | 800 MHz, 40 ps setup uncertainty, hold at SS and FF | setup +26.3 ps, hold +6.1 ps, both modes, SS, TT, FF | tile_signoff_18 |
| cluster clock, top | as above, fabric clock 1.0 GHz | setup +75.7 ps, hold +10.1 ps, both modes, SS, TT, FF; clock slew 34.3 ps at TT; `clk_fabric` port skew 25.1 ps | cluster_signoff_10 |
| flat timing, 8 placements | every mode and corner, ports within budget | every session passes; setup +26.1 ps, hold +6.1 ps; every tile port within budget (worst link input 516.0 ps against 550 ps) | flat-timing in signoff_5 |
| `full` paths | at most 2.5 ns flat | 566.1 ps worst (tile to tile, column) | flat-timing in signoff_5 |
| port budgets in `shift` | 0 to 2.0 ns on every cluster port | met but for the 792 link inputs, which the cluster bounds as asynchronous (a listed departure); flat timing times them to 0 to 2.0 ns and passes | cluster_signoff_10; flat-timing in signoff_5; runs/shift_ports_1.rst |
| tile port budgets | one set, held to the tile's constraints | `make tile-budgets` passes (146 port settings, the receive-clock exception) | tile-budgets in signoff_5 |
| full scan | every flop on a chain | missed by 136 flops: the Gray write pointers of the link receive FIFOs (12 a tile, 40 in the spine), which take an asynchronous reset that no kit scan flop has; any other flop without scan fails the check | targets in signoff_5 |
| chip floorplan (drop-in) | links, bus and `full` loops close between clusters abutted east to west and across the chip's channel below each row | 560 east-west pairs abut; 856 north-south pairs cross the channel straight at 19 rows (least, 5.13 um) and 142 rows (greatest, 38.34 um), and 186 pins face it; links and bus close at SS, TT and FF; 24 `full` loops, worst 731.2 ps against 2.5 ns; `clk_fabric` skew between clusters up to 129 ps | drop-in in signoff_5 |
| cells | about 209,000 | 161,012 (8 x 13,912 + 49,716) | targets in signoff_5 |
| SRAM macros | 42 | 42 | targets in signoff_5 |
| tile size | 24,000 cells planned | 11,283 synthesized, 13,912 placed (1,094 hold buffers, 1,178 repeaters) | tile_signoff_18; cells-goals in signoff_5 |
| spine size | 17,000 cells planned | 28,384 synthesized, 49,716 placed (2,135 hold buffers, 18,570 repeaters) | cluster_signoff_10; cells-goals in signoff_5 |
| SLVT share | at most 28% | 12.0% | targets in signoff_5 |
| tile utilization | 53% at the start | 52.2% | targets in signoff_5 |
| outline | about 1:2, die area at most 84,000 um2 | 200 x 400 um (80,000 um2), 1:2.00; tile 61.992 x 94.5 um (5,858 um2) | targets in signoff_5; tile_signoff_18 |
| channels | at most 10 um | 3.996 um | targets in signoff_5 |
| pass-through | at most 3 fabric cycles | 3, two stations a direction | bench; targets in signoff_5 |
| IR drop | 3% flat, 1.0% tile, 2.0% cluster, at every bump phase | tile 0.50% (VDD), 0.86% (VSS); cluster at the hand-off phase 1.44% (VDD), 1.76% (VSS) with each tile's 27.2 mW, sum 1.94%, 2.62%; at the worst of eight bounding phases in y (bumps 40.58 um up) VSS 1.92%, sum 2.79% | tile_signoff_18; cluster_signoff_10; ir-sum and cluster-ir-phases in signoff_5 |
| DRC, LVS | no class beyond a stock block's | tile clean; cluster LVS clean, DRC no class beyond a stock block's | tile_signoff_18; cluster_signoff_10 |
| sign-off | SIGNOFF PASS at both levels | tile PASS; cluster PASS | tile_signoff_18, cluster_signoff_10; 8dce997 |

Run signoff_5 gave SIGNOFF PASS at both levels and passed every project check in one whole run
at commit 8dce997. Two items stand as misses in `signoff/pending`: full scan misses the 136
write-pointer flops, and the link inputs are bounded as asynchronous in `shift` at the cluster
instead of timed to the limit's 0 to 2.0 ns, because the tiles' views, written in `func`, cannot
time their hold there (flat timing times them to the limit and passes). The same 136 flops are off
the chains in every earlier layout, release 1.1 included. No release run (`signoff run --release`)
has been made of this commit.

The design on main differs from release 1.1 in the gateway's load handshake: after a handshake
`load` stays low for 7 `clk_cluster` cycles, so that a tile at a divided clock sees a `LOAD` that
restarts its load ([runs/load_restart_1.rst](runs/load_restart_1.rst)), and in fewer cells that do
no logic ([runs/cells_by_class_2.rst](runs/cells_by_class_2.rst),
[runs/cells_by_class_3.rst](runs/cells_by_class_3.rst)). The RTL is frozen at commit 7056033;
that change is the one RTL change since, with its reason in its record.

Release 1.1 is commit 713e151 and is the last signed-off release. One `make signoff` on a clean
checkout of it (run signoff_2) passed at every level and in every project check of its time, and
`signoff run --release` then passed at both levels on that build
([runs/release_1_1.rst](runs/release_1_1.rst)). The cluster is handed off for a chip in which
clusters abut east to west and every row has a channel of the chip below it, which carries the
stream, clock, reset and test wiring to the south edge and which links and bus cross straight
(*Ottawa-DSPC integration notes*, Chip floorplan). Release 1.0 (85bf76c) was not signed off,
because its drop-in check assumed clusters stacked with no channel
([runs/release_1.rst](runs/release_1.rst)).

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
of both levels, the floorplan and scan target check with its bad-input cases, and the spine unit
bench.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make` | both levels from RTL to their hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, pin map) in `build/handoff` |
| `make pin-map`, `make pin-map-check` | the cluster pin map from the routed DEF, and its comparison with the committed `doc/cluster_pin_map.csv` |
| `make drop-in` | copies of the cluster beside each other with no gap and above each other across the chip's channel at its least and greatest heights: every pin meets a partner, a stated tie or the channel, and links, bus, `full` loops and the drop at every bump phase close |
| `make feed-points`, `make feed-points-check` | the feed points at the hand-off bump phase and the phases in y that bound the drop, with the survey that names them, and the check that the committed ones are current |
| `make cluster-ir-phases` | the sign-off command's grid, power and drop checks of the cluster at each bounding bump phase, side by side, with the sum with the tile's drop |
| `make handoff-cases` | each hand-off check run once on a bad input, where it must fail for the named reason |
| `make tile-budgets` | the tile port budgets in *Tile port budgets* against the tile's limits and constraints |
| `make scan-cases` | the scan tracer and the floorplan check on bad inputs, among them a flop without scan |
| `make unit-spine` | the spine unit bench against tile models and real tiles, the load restarts included |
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
