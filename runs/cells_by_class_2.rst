Hold buffers and repeaters of release 1.1, causes and fixes
============================================================

Release 1.1 (commit 713e151, run signoff_2) placed 177,120 standard cells, and 32,796 of them were
hold buffers. ``scripts/cell_classes.py`` was run on that run's routed DEFs
(``make cells-by-class`` reads the same files), and the hold paths behind the largest groups were
timed on the same build's clock tree and repair databases at the fast corner. The first half of this
record gives the causes as they stood in release 1.1. The second half gives the goals that follow
from them and the fixes, with figures from trial runs of the flow.

Release 1.1 by class
--------------------

=====================  ==========  =============  ===========  ==============
class                  tile cells  tile area um2  spine cells  spine area um2
=====================  ==========  =============  ===========  ==============
synthesized logic      11,114      1,805.5        28,156       4,828.7
rebuilt logic          104         10.6           142          14.7
tie copies             119         5.2            135          5.9
scan                   0           0.0            8            1.9
clock tree             182         37.9           588          123.2
hold buffers           2,696       223.8          11,228       914.2
repeaters              1,409       131.5          11,871       1,195.6
placed standard cells  15,624      2,214.6        52,128       7,084.2
=====================  ==========  =============  ===========  ==============

Hold buffers in the spine
-------------------------

**Gateway receive FIFOs (7,762).** Each gateway link's receive FIFO holds 16 words of 33 flops
behind enable muxes, written on the tile's forwarded clock. That clock reaches the flops through the
write clock mux and a two-level tree, 52 ps after the tile pin at FF, while the word's data and
valid reach the enable muxes straight from the tile pin, which they leave 15.5 ps after the
forwarded clock. At the clock tree stage a typical flop missed hold by 23 ps at FF:

.. code-block:: text

   382.0  u_tile_w2/spine_net2_tx_data[5] (dspc_tile)     data, FF
   405.2  ..storage[1][5]$_DFFE_PP_/D
   366.4  u_tile_w2/spine_net2_tx_clk (dspc_tile)         clock, FF
   385.6  u_gateway.g_link[2].u_receiver.u_write_clock_mux.u_mux/Y
   438.1  ..storage[1][5]$_DFFE_PP_/CLK
   -23.25 slack (VIOLATED)

Hold repair mends each end on its own, behind the enable mux, so every bit was padded 16 times:
10,833 of the spine's hold buffers drive exactly one pin, in 3,877 chains. The longest paths
started at a tile's ``spine_net2_tx_valid`` and held up to 14 hold buffers. The requirement is
real, but it is the same for all 16 words of a bit.

**Padding beyond the margin.** The hold repairs of the repair, shift and route stages each pad to
10 ps, and by default the repair also pads ends that already meet the margin, to keep slack in
hand. On the global routes of release 1.1 it found 258 ends under 0 ps and inserted 4,652 hold
buffers. A probe on a trial layout (receive FIFO fix in) showed 3,507 of the route stage's hold
buffers on receive FIFO flops whose least slack before the repair was 15.5 ps or more.

**First bus stations (1,937 on u_pass_north_station_1 and u_pass_south_station_1).** The bus
inputs count from the fabric clock's mean arrival (156.7 ps at FF). The fabric tree step delays
every leaf to within 25 ps of the latest, and a northbound first station's flops came 186.1 ps
after three ``fabric_delay`` buffers. An input reaches its flop in 35 ps, so it missed hold by
1.3 ps before the margin, and every one of the 576 bits took one or two buffers.

**Inbound stream buffer (540 on wdata_in).** The 64x64 buffer's write clock hangs on a fabric leaf
net after the mean, against ``s_axis_tdata`` inputs that count from the mean.

**Scan inputs (601 on SI).** The functional mode holds scan_en at 0 by case analysis, but the scan
flops' SI pins keep their hold checks, so chain hops between the spine's tree and the receive
FIFOs' write clocks are padded in func, where SI is never selected. The shift stage pads the
functional D pins in the same way, where scan_en selects SI. Neither was changed.

Hold buffers in the tile
------------------------

**Receive FIFO write data (879 on wdata_in).** The tile's link inputs may change 20 ps before their
forwarded clock at the pin (the tile budget), the fakeregfile_32x46 needs 50 ps of hold, and the
write clock passes three muxes and a buffer (118.5 ps at FF from the pin) while a north input
reaches the memory through two gates in about 30 ps. About 150 ps of delay was needed on every bit,
and the repair built it from SLVT and LVT buffers of 8 to 11 ps, up to 20 on one bit.

**Output ports (527) and memory write data (384 on wd_in, 224 into the instruction memory).** The
outputs must hold 20 ps after their forwarded clock at the pin, and the memories' hold time is
50 ps. Both are real requirements, met with the same fast buffers.

**Scan inputs (423 on SI),** as in the spine.

Repeaters
---------

The spine's 11,871 repeaters are 8,995 ``rebuffer#`` from timing-driven global placement, 2,370
port buffers, 321 ``max_length#`` and 185 ``load_slew#``. The largest groups end in the second bus
stations and the bus outputs (4,432), the receive FIFOs (1,321) and the dispatch (821). The router's
repair on the global routes was taken back in release 1.1 ("the rows have no places for its
cells"), so the 8,187 nets into or over the tiles that it wanted to buffer had none, and 352 tile
pins kept edges slower than its crosstalk figure of 71 ps.

Goals
-----

The goals start from the causes above: half the hold buffers at each level, the router's repair
applied whole, a clock slew under 50 ps at TT, and no more cell area, cells or power than release
1.1. The spine may add a repeater for each of the 8,187 nets of the router's repair (about 8,000 in
run cluster_signoff_4, when it was applied). The sign-off configurations hold the figures that the
sign-off command reports (``[[goal]]`` in signoff/tile.toml and signoff/cluster.toml), and
``make cells-goals`` counts hold buffers and repeaters, failing on a miss. The goals were written
after the first trial runs of this work, from release 1.1's figures.

===============  ==============  ===========  ==============  ===========
goal             tile            release 1.1  spine           release 1.1
===============  ==============  ===========  ==============  ===========
hold buffers     at most 1,348   2,696        at most 5,614   11,228
repeaters        at most 1,409   1,409        at most 20,058  11,871
placed cells     at most 14,300  15,624       at most 52,000  52,128
cell area um2    at most 2,100   2,214.6      at most 7,000   7,084.2
power mW         at most 27.1    27.2         at most 251.0   251.0
clock slew ps    under 50        29.6         under 50        58.1
===============  ==============  ===========  ==============  ===========

Fixes
-----

1. Hold repair pads only the ends under its margin (the repair's option lives in
   ``tools/hold_repair.tcl``). The margins are unchanged: 6 ps in the tile, 10 ps at every repair
   of the spine and in its hold ECO.
2. During hold repair the only buffers on offer are RVT buffers and the kit's RVT delay cells HB1
   to HB4 (18 to 34 ps at FF, against 9 ps for an SLVT BUFx3), ``flow/common/hold_cells.tcl``.
3. Before the spine's repair, ``flow/cluster/receive_delay.tcl`` puts a chain of buffers on each
   receive FIFO data and valid wire ahead of its 16-word fanout, round after round until every load
   has 20 ps of hold slack at the placement estimate: 907 cells in five rounds on 264 wires.

Trial results
-------------

The tile and cluster were rebuilt from the floorplan with the three fixes (trial build, commit
dc0a17c). Figures from the flow's own reports and ``scripts/cell_classes.py`` on the routed DEFs.

===================  ===========  =======  ===========  =======
                     tile                  spine
-------------------  --------------------  --------------------
\                    release 1.1  trial    release 1.1  trial
===================  ===========  =======  ===========  =======
hold buffers         2,696        1,285    11,228       2,693
repeaters            1,409        1,448    11,871       19,457
placed cells         15,624       14,249   52,128       50,958
cell area um2        2,214.6      2,093.7  7,084.2      6,840.9
===================  ===========  =======  ===========  =======

In the spine the fewer hold buffers left room for the router's repair on the global routes, which
was applied this time: it found 8,850 nets into or over the tiles that need sharper edges and
inserted 8,681 buffers on 7,867 of them, and 11 pins were left over its 71 ps figure (the worst
233 ps, at the input of one of its own buffers). That repair is most of the spine's new
repeaters (7,819 ``load_slew#``). The tile has 39 repeaters over its goal: setup repair on the
global routes added 119 buffers against 55 before, since the slower delay cells took setup slack
on some shared paths.

Sign-off of the trial layouts
-----------------------------

The tile's whole sign-off on the trial layout (tile_signoff_12, commit bdea0f8) passed every check
but the comparison with the recorded figures, which fails because the figures moved (cell area
2,093.7 against 2,214.6 um2, wire length 119,570 against 124,290 um). Setup +24.1 ps, hold
+5.25 ps, 27.10 mW, clock slew 31.0 ps, drop 0.86%. Its goals passed, 5 of 5.

A timing check of the cluster (``--only corners,parasitics,slack,clocks,electrical``, run
cluster_check_1) on the same layout failed shift hold by 1.5 ps at FF on
``u_tile_w3/spine_net2_rx_full`` into the gateway's ``u_full_sync.stage_1``. The flow's ECO had seen
14.9 ps on that path: at FF the sign-off's extraction makes the spine's long clock paths up to 26 ps
later than the flow's (the capture clock arrived at 425.8 ps against 399.8 ps, the launch at the
tile's clock pin 8.9 ps later), since it gives long clock wires 4 to 15% more capacitance. Letting
the ECO keep slack in hand (a variant that was not committed, run cluster_check_2) did not cure it
(the path had more than the repair keeps) and broke func setup by 107 ps on the stream inputs into
the inbound buffer, since the ECO times shift alone. The ECO now times on the sign-off's own
extraction of the routed layout (``signoff run --only corners,parasitics -D layout=route``); it
added 100 hold buffers, and the timing check (cluster_check_3, commit 67a54be) then passed with
setup +113.1 ps (func, SS) and hold +9.9 ps (shift, FF).

Flat timing across both levels on that layout failed one budget: ``u_tile_w0`` and
``u_tile_e0/south_net1_rx_data[27]`` arrived 552.4 ps after the link clock against 550 ps. The
tile's pin had 29.7 fF (6.1 fF in release 1.1): its input buffer had been taken by legalization
to the bottom rows beside the memories, and the router took its wire 128 um round them. The south
port buffers of the tile are now set on free legal sites above the memories at their pins' x and
held there; in the rebuilt tile the largest input pin is 13.1 fF.

A whole sign-off of the tile with that change (tile_signoff_13, commit 3428c37, stopped after
its timing items) failed shift hold by 5.5 ps at FF, from ``g_network[0].u_switch.select[0]`` into
the receive FIFO's ``wdata_in[19]``. The tile's repairs time func alone; with the slack that the
repair used to keep in hand, shift hold had passed by chance. The tile now has a hold ECO in shift
on its routed database, timed on the sign-off's own extraction like the cluster's: it found
-5.4 ps and added 5 hold buffers. The tile's views and final layout come from it.

State at commit 80ed517
-----------------------

Both levels were rebuilt from the floorplan with every change above. Cells by class on the final
DEFs:

===================  ===========  =======  ===========  =======
                     tile                  spine
-------------------  --------------------  --------------------
\                    release 1.1  80ed517  release 1.1  80ed517
===================  ===========  =======  ===========  =======
hold buffers         2,696        1,266    11,228       4,511
repeaters            1,409        1,494    11,871       18,788
placed cells         15,624       14,294   52,128       52,278
cell area um2        2,214.6      2,098.9  7,084.2      6,983.8
===================  ===========  =======  ===========  =======

The tile's whole sign-off (tile_signoff_14) passed every check but the comparison with the
recorded figures: setup +46.0 ps, hold +6.0 ps, 27.08 mW, goals 5 of 5. A timing check of the
cluster (``--only corners,parasitics,slack,electrical``, run cluster_check_4) failed:

.. code-block:: text

   fail setup/func/SS: -0.088094 ns (at least 0), s_axis_tvalid to
        u_gateway.u_inbound_buffer.u_storage.u_macro/wen_in; 74 of 18896 endpoints miss
   fail hold/func/FF: -0.006979 ns (at least 0), u_tile_e1/north_net1_tx_valid to
        u_tile_e2/south_net1_rx_valid; 3 of 18755 endpoints miss
   fail hold/shift/FF: -0.006979 ns (at least 0), (the same path)

Any change of the tile's views moves the spine's clock tree, and in this build the tiles took
55 clock delay buffers (28 before) and the fabric domain's shift clock came 71 ps after the spine's
mean at FF. The shift stage and the shift ECO padded the fabric domain's inputs in shift (2,491
and 751 hold buffers), and the ECO, which times shift alone, took the stream inputs over their
func setup. The hold miss is timed from one tile side's data to another side's receive clock
through the tile's view, a pair that the switch never selects together. The repair left it
unpadded between the abutted tile pins, and why was not examined. Both misses are listed in
signoff/pending.

Flat timing across both levels on these layouts put every tile port within its budget: the worst
link input arrives 517.6 ps after its clock (``u_tile_w0/south_net1_rx_data[30]``), against 552.4 ps
on the layouts of 67a54be and 546.5 ps in release 1.1, since the tile's south input pins now carry
at most 13.1 fF. Its sessions fail where the cluster fails: setup -87.0 ps into the inbound stream
buffer's ``wen_in`` in func at SS, and hold -3.9 ps at ``s_axis_tready`` in shift at FF.

A rebuilt fabric tree (from the fabric clock mux, with registers delayed by the ports that they
face) was built once on the same tile views. Its repair stage left the same 7.4 ps hold miss
between tile sides, and its shift ECO found -94 ps against -98 ps without it, so it is not the
cause of these misses. It was taken out again because there was no time to sign it off, and its
own figures were not checked here.

A trial on the layouts of 80ed517 took the link, stream and bus inputs and the resets out of shift
hold, as the link inputs already are, and it did not cure the shift misses: the shift stage still
inserted 2,480 hold buffers, and on the sign-off's parasitics the worst shift hold ends were a scan
input into a receive FIFO flop (-61.1 ps) and receive FIFO flops into their read registers' data
pins (-48.1 ps), where in shift the read registers take the spine's tree well after the storage
takes the write clock's test path. The change was not kept (its input delays also broke the new
bounds).

Not done or not checked
-----------------------

The fabric tree, the first bus stations, the inbound stream buffer and the clock slew goal are not
fixed here, and the cluster's timing does not close at 80ed517 (above). The cluster's power,
clock slew and goals were not measured on these layouts, since no whole sign-off of the cluster
was run. The scan inputs' hold in func and the D pins' hold in shift are padded as before. The
spine's timing-driven ``rebuffer#`` repeaters were not examined, and the tile's repeater goal is
missed.

Continuous integration now starts the cluster's early constraint audit as soon as the tile is
placed, beside the tile's own checks, with both modes' audits side by side. On a clean clone of
80ed517 with an empty home folder it passed in 36.5 minutes, against the aim of 20: the audit of
the functional mode at SS runs on one thread for about 30 minutes, and running beside the other
steps does not shorten it.
