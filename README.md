# Ottawa-DSPC

Ottawa-DSPC is an eight-tile DSP array cluster for a programmable baseband and media processor, in
ASAP7 at 800 MHz. Each tile is a hardened partition with a five-stage RV32IM core, a 512-instruction
memory, 2 KiB of data memory and a statically configured switch for two circuit-switched networks
of 32-bit source-synchronous links. The eight tiles stand in four mirrored pairs about a vertical
spine, which holds the per-tile clock dividers, a gateway between the tiles and two 64-bit
AXI4-Stream ports on the fabric clock, and the register stations of a 288-bit pass-through bus.

![Routed cluster: eight tiles about the spine, gateway at the south end](doc/images/cluster_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) (partitioning, clocking, floorplan and the
derived margins) and [doc/interface.rst](doc/interface.rst) (ports, registers, link and load
protocols, resets). The review of the plan is in [doc/design_review.rst](doc/design_review.rst)
and the notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the sign-off command or the project's own checks, on the runs named in
[runs/runs.csv](runs/runs.csv), and slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV) unless
stated. The memory macros have typical views only, so figures that rest on them are estimates.

| target | requirement | measured | run, commit |
|---|---|---|---|
| function | testbench passes, RTL and netlists | 12 of 12 runs, cluster and every tile copy; gate simulation of both levels' netlists from four starts | tile_signoff_5, 09f60b1; cluster_gatesim_2, ea62871 |
| sustained stream | at least 500 words per 1,000 cycles | 985 | tile_signoff_5, 09f60b1 |
| mutants | 26 of 30 caught, 14 of 20 in control | 26 of 30 and 18 of 20 (seed 1); 29 of 30 and 20 of 20 with seed 2 before the scan_out check was dropped | CI run, ea62871 (16.5 minutes); seed 2 at 4fcf82f |
| coverage | 90% of lines and branches | passes at both levels | tile_signoff_5; CI run, ea62871 |
| cluster clock, tile | 800 MHz, 40 ps setup uncertainty, hold at SS and FF | setup +28.2 ps, hold +7.2 ps, both modes, SS, TT, FF | tile_signoff_5, 09f60b1 |
| cluster clock, top | as above, fabric clock 1.0 GHz | func: setup +17.5 ps, hold +6.7 ps; shift: hold -30.7 ps on 105 bus inputs | cluster_signoff_1, 9da0e02 |
| flat timing, 8 placements | every mode and corner, ports within budget | func meets; 8 network-2 input rows up to 70 ps outside the tile budget; shift hold -9 ps | checks_2 |
| `full` paths | at most 2.5 ns flat | 975 ps worst | checks_2 |
| cells | about 209,000 | 186,161 (8 x 15,913 + 58,857) | checks_2 |
| SRAM macros | 42 | 42 | checks_2 |
| tile size | 24,000 cells planned | 11,287 synthesized, 15,913 placed | tile_signoff_5 |
| spine size | 17,000 cells planned | 28,413 synthesized, 58,857 placed | cluster_signoff_1 |
| SLVT share | at most 28% | 11.3% | checks_2 |
| tile utilization | 53% at the start | 52.6% | checks_2 |
| outline | about 1:2 | 219.6 x 439.0 um, 1:2.00 | checks_2 |
| channels | at most 10 um | 4.0 um | checks_2 |
| pass-through | at most 3 fabric cycles | 3, two stations a direction | bench; checks_2 |
| IR drop | 3% flat, 1.0% tile, 2.0% cluster | tile 0.71%; cluster 3.18%; sum 3.72% | tile_signoff_5; cluster_power_1 |
| DRC, LVS | no class beyond a stock block's | tile clean; cluster LVS clean, DRC 873 M4.W.3 markers in the tiles' grid vias | tile_signoff_5; cluster_decks_1 |
| sign-off | SIGNOFF PASS at both levels | tile PASS; cluster FAIL | tile_signoff_5; cluster_signoff_1 |

The tile is signed off. The cluster is not: its misses stand in `signoff/pending`, each with its
figure, and the records in [runs/](runs/) give their causes. The cluster's only whole run predates
the tile's passing run and the cluster's constraint and configuration fixes, so it is to be run
again. The RTL is frozen at commit 7056033 (the link receiver's write pointer); later RTL changes
need a reason recorded in `runs/`.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. OpenROAD, KLayout, Verilator, Yosys and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7` are used as installed. `build/` holds every result and may be a link
to a cache folder.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command on the design and testbench with coverage and mutants, the tile's
flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the equivalence of that netlist with the RTL, the early sign-off
of both levels, and the floorplan and scan target check.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make` | both levels from RTL to their hand-off views |
| `make signoff` | every level rebuilt to GDS, then the sign-off command and the project's own checks |
| `make model` | the link model check (needs the `rumur` package, outside CI) |
| `make four-state`, `make scan-shift` | the four-state reset run and the scan shift through every chain |
| `make flat-timing`, `make targets` | flat timing across both levels, and the targets the sign-off command does not measure |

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
