Closure of release 1.2: the placer's own repair buffers, the tile north clocks and the resets in shift
=====================================================================================================

This record follows ``runs/cells_by_class_2.rst``. It gives the changes from commit 80ed517 to
commit b932201, the runs that judged them, and the figures of each level before and after. Cell
counts come from ``scripts/cell_classes.py`` on each build's final DEF (``make cells-by-class`` and
``make cells-goals`` read the same files); slacks, power and clock slew come from the sign-off
command's runs named in each row.

Cluster closure at commit cec3f91
---------------------------------

At 80ed517 the cluster missed setup by 88.1 ps into the inbound stream buffer and hold by 7.0 ps
between two tile sides (cluster_check_4). Commit cec3f91 fixed both at their causes:

- Every layout stage of both levels now estimates or reads parasitics before it reads the
  constraints. The port budgets count from the register nearest the clock's mean arrival, and on
  unloaded wires the shift ECO's reference register sat 77 ps before the spine's mean at FF, so it
  padded the stream inputs and took their func setup (-88 ps). The sign-off reads its extraction
  before the constraints, and the flow now does the same.
- A tile forwards its south clock about 40 ps after its north data, so a word that enters one side
  was timed against the north clock of the tile above it and missed hold by 9 to 10 ps. Each tile's
  north receive clock that another tile drives is now a clock of its own, and the other sides' words
  of that network are timed against it with a setup bound of two cycles and no hold check: the
  switch takes data and clock from one side with one select register (bench run
  ``+test=switch_quiet``).
- The 64x64 buffers' clock pins each have a buffer of their own at the pin, and leaf buffers whose
  slew at SS on placed wires is over 55 ps are upsized.
- A setup ECO on the routed database, by resizing only, on the sign-off's extraction, runs before
  the hold ECO.

On that commit a timing check of the cluster (``--only corners,parasitics,slack,electrical``, run
cluster_check_6) passed with setup +15.5 ps and hold +9.9 ps, and a whole sign-off of the tile
(tile_signoff_15) passed every check but the comparison with release 1.1's recorded figures and
three goals: 14,359 placed cells against 14,300, 2,104.9 against 2,100 um2 of cells, and 1,514
repeaters against 1,409 (``make cells-goals``). The run folders of cluster_check_6 and
tile_signoff_15 were lost with their machine; the figures were read from them before that. The tile
was rebuilt from the committed files of cec3f91 on a new machine and gave the same cell counts.

The placer's own repair buffers
-------------------------------

The largest group of the tile's repeaters was ``rebuffer#``: 935 of 1,514. They come from the
timing-driven global placement, which repairs the netlist on its own estimated timing during
placement and keeps the buffers of its last pass (843 at the placement stage). The routed tile kept
43.8 ps of setup slack, and the repairs after placement (slew, capacitance and wire length on the
placed netlist, then setup on the placed and routed netlist) buffer what the placed netlist needs.
The global placement now keeps none of its own repair buffers (the option is in
``tools/placement.tcl``); it still weights late nets.

In the tile (commit 696be6e) the repeaters fell from 1,514 to 1,178, of which 422 are now
``rebuffer#`` from the later setup repair and 193 ``load_slew#``. Hold buffers fell from 1,284 to
1,094, since fewer buffers lie on the short paths. Setup slack fell from +43.8 to +26.3 ps at SS.

The new tile views rebuilt the cluster from synthesis. With the old placement the spine then had
20,427 repeaters (goal 20,058) and 52,948 placed cells (goal 52,000), 8,854 of the repeaters
``rebuffer#`` from its global placement, and setup +7.4 ps (cluster_check_7). The same change in the
cluster's placement (commit 0c00aa4) removed every ``rebuffer#``. The repair after placement added
6,003 buffers on 3,438 nets for slew and length where it had added 491, and the router's repair on
the global routes buffered more nets (14,356 ``load_slew#`` against 8,392), but the total fell to
19,030 repeaters and 50,572 placed cells, and setup rose to +36.7 ps (cluster_check_8, a build
whose final DEF is byte-for-byte that of 0c00aa4).

The resets in shift
-------------------

Flat timing across both levels on the layouts of 0c00aa4 failed one path: shift hold -4.5 ps at FF
from ``rst_cluster_n`` into ``u_gateway.u_cluster_reset.u_request_sync.stage_1``. The cluster's own
sign-off met it with at least 10.1 ps, because its port budgets count from the mean arrival of the
spine's registers, while the flat session's mean counts every tile's registers as well (its
reference register was in ``u_tile_e2``, 278.7 ps at FF). The func constraints already take both
resets as asynchronous at the port (the plan says so for every mode), released by synchronizers;
the shift constraints timed them as synchronous inputs, although a scan shift holds them inactive
(the scan shift bench ties both high) and the synchronizers' first stages load their scan inputs
in shift. Commit b932201 gives the resets the same bound and the same exception in shift as in
func. The rebuilt cluster has 2,278 hold buffers, 18,499 repeaters and 49,921 placed cells; its
timing check (cluster_check_9) passed with setup +21.0 ps (func, SS, ``u_tile_w0/halted`` into a
gateway link's ``dropped_count[31]``) and hold +10.0 ps (func and shift, FF, a scan input), and flat
timing on it passed all ten sessions: the worst link input arrives 515.7 ps after its clock
(``u_tile_e0/south_net2_rx_data[20]``, against 550 ps), the worst flat hold is +6.1 ps and the worst
flat setup +25.9 ps.

Before and after
----------------

Release 1.1 is run signoff_2 (commit 713e151). The tile at 696be6e is tile_signoff_16; its layout
is unchanged by the later commits. The spine at b932201 is cluster_check_9 for slacks and
cluster_signoff_8 for power and clock slew.

=======================  ===========  =======  =======  =======
tile                     release 1.1  80ed517  cec3f91  696be6e
=======================  ===========  =======  =======  =======
hold buffers             2,696        1,266    1,284    1,094
repeaters                1,409        1,494    1,514    1,178
placed cells             15,624       14,294   14,359   13,912
cell area um2            2,214.6      2,098.9  2,104.9  2,072.5
power mW                 27.2         27.08    27.08    27.10
clock slew ps (TT)       29.6         n/r      n/r      29.3
setup ps (SS)            +28.4        +46.0    +43.8    +26.3
hold ps (FF)             +7.9         +6.0     +6.0     +6.1
=======================  ===========  =======  =======  =======

n/r: under the 50 ps goal in the run, figure not read.

=======================  ===========  =======  =======  =======  =======
spine                    release 1.1  80ed517  cec3f91  0c00aa4  b932201
=======================  ===========  =======  =======  =======  =======
hold buffers             11,228       4,511    2,900    2,414    2,278
repeaters                11,871       18,788   19,607   19,030   18,499
placed cells             52,128       52,278   51,632   50,572   49,921
cell area um2            7,084.2      6,983.8  6,874.7  6,800.3  6,761.1
power mW                 251.0        n/m      n/m      n/m      250.19
clock slew ps (TT)       58.1         n/m      n/m      n/m      SLEW
setup ps (SS)            +74.9        -88.1    +15.5    +36.7    +21.0
hold ps (FF)             +9.4         -7.0     +9.9     +10.1    +10.0
=======================  ===========  =======  =======  =======  =======

n/m: not measured, since no whole sign-off of the cluster was run on that layout.

The goals (``[[goal]]`` in the sign-off configurations and ``make cells-goals``): tile at most
1,348 hold buffers, 1,409 repeaters, 14,300 placed cells, 2,100 um2, 27.1 mW and 50 ps of clock
slew; spine at most 5,614 hold buffers, 20,058 repeaters, 52,000 placed cells, 7,000 um2, 251.0 mW
and 50 ps. ``make cells-goals`` on the layouts of b932201 met all four cell goals.

Whole sign-off of the cluster
-----------------------------

A whole sign-off of the cluster on the layouts of b932201 (cluster_signoff_8, 73 minutes on four
threads, beside the tile's tile_signoff_16) gave SIGNOFF OPEN: 28 checks passed and the only
items left were the comparison with release 1.1's recorded figures (cell area 6,761.1 against
7,084.2 um2, wire length 574,090 against 589,600 um, setup +21.0 against +74.9 ps, 44 exceptions
against 38 and 16,816 excepted endpoints against 12,586, the new tile north clocks') and the levels
check, which reads the tile's own verdict (OPEN on its record). Both are on the pending list and are
written again by the next recorded run. Goals 6 of 6: 49,921 placed cells, 6,761.1 um2,
250.19 mW, clock slew 34.975 ps; static drop 1.76%, no DRC violation beyond the kit's stock
markers. The tile's whole sign-off on the layouts of 696be6e (tile_signoff_16) gave SIGNOFF OPEN on
its record alone (cell area 2,072.5 against 2,214.6 um2, wire length 114,283 against 124,290 um),
with goals 5 of 5 (13,912 placed cells, 2,072.5 um2, 27.097 mW, clock slew 29.33 ps), setup
+26.3 ps and hold +6.1 ps.

The router's repair on the global routes
----------------------------------------

In the route stage of b932201 the router's repair on the global routes was applied whole: it found
1,145 long wires, resized 6,998 cells and inserted 10,242 buffers on 8,939 nets into or over the
tiles. Six pins were left with edges over its crosstalk figure of 71.263 ps, the worst 100.3 ps at
the input of one of its own buffers (``load_slew52785/A``); the route log names only that one. The
sign-off's slew, capacitance and fanout limits pass.

Continuous integration
----------------------

On a clean clone of commit 1bcb31f with an empty home folder, ``.ci/run`` passed (exit 0) in 19.7
minutes, beside the recorded sign-off run on the same machine. The cluster's early constraint audit
took 1,004 s of it. The checks are those of earlier records; the machine is faster than the one of
those records (the tile's flow from synthesis to its views took under four minutes here, where it
took about twenty), so the aim of 20 minutes is met by the host, with no check dropped.

Not done here
-------------

Release 1.2 is not recorded in this record: it needs one ``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout and the release runs on that build. The fabric tree was not rebuilt; its clock slew
is now within the goal without it. The func-mode hold checks on scan inputs and the shift-mode hold
checks on D pins that scan_en does not select are still padded as before.
