Cells by class in the previous layout
=====================================

The tile and the cluster spine contain far more standard cells after layout than synthesis gives
them, and the repair steps place most of the difference. ``scripts/cell_classes.py`` sorts every
cell of one level by the step that placed it and adds up its area from the kit's LEF sizes. It was
run on the frozen copies of the previous layout, the routed DEF against the synthesized netlist
(``build/before/tile`` and ``build/before/cluster``, with the tile's abstract from
``build/before/tile/dspc_tile.lef``). ``make cells-by-class`` runs it on ``build/tile`` and
``build/cluster`` and writes ``build/cells_by_class.txt``.

Classes
-------

A cell whose name is in the synthesized netlist is synthesized logic, whatever its size, threshold
flavour or scan swap. Every other cell is known by the name that its layout step gives it. A cell
that fits no class, or more than one, stops the script with its name, so the classes always add up
to the placed cells.

=================  ==============================================================================
class              cells
=================  ==============================================================================
synthesized logic  names in the synthesized netlist, DFFHQN flops rebuilt as SDFH included
rebuilt logic      ``remap#``, logic cones rebuilt by setup repair ("Rebuilt 372 cones of logic")
tie copies         TIEHI or TIELO named after the instance it holds, plus ``_#``
scan               ``scan_lockup_#_#``, the spine's lockup latches
clock tree         ``clkbuf_*``, ``*_clk_port#``, ``memory_clock_buffer#``, ``test_clock_buffer``,
                   ``test_delay_#``, ``wire#`` on a clock net, and any new ICG (a gate clone)
hold buffers       ``hold#``
repeaters          ``rebuffer#``, ``load_slew#``, ``max_length#``, ``input#``, ``output#`` and
                   ``wire#`` on a signal net
physical only      TAPCELL, FILLER and DECAP masters, counted apart
=================  ==============================================================================

Rebuilt logic and tie copies are classes of their own because they are neither synthesized cells
nor buffers. The 135 tie copies of the cluster match the "added 135" of the tie repair in the
placement log. Neither layout contains a cloned clock gate, since the tile has the 37 ICGs of its
netlist and the cluster's tree is built without gate clones.

Tile
----

=====================  ======  ========  =====
class                  cells   area um2  share
=====================  ======  ========  =====
synthesized logic      11,125  1,800.6   82.1%
rebuilt logic          179     18.6      0.8%
tie copies             119     5.2       0.2%
scan                   0       0.0       0.0%
clock tree             225     36.4      1.7%
hold buffers           2,989   231.7     10.6%
repeaters              1,276   99.8      4.6%
placed standard cells  15,913  2,192.4   100%
taps and endcaps       943     27.5
fill                   43,860  1,221.8
decap                  0       0.0
=====================  ======  ========  =====

Of the 11,287 synthesized standard cells, 11,125 are placed (2,171 of them rebuilt as scan flops)
and 162 were removed by the layout. The repeaters are 714 ``rebuffer#``, 276 input and 284 output
port buffers, and 2 ``load_slew#``.

Cluster spine
-------------

=====================  =========  ========  =====
class                  cells      area um2  share
=====================  =========  ========  =====
synthesized logic      28,052     4,816.8   62.9%
rebuilt logic          606        55.8      0.7%
tie copies             135        5.9       0.1%
scan                   9          2.2       0.0%
clock tree             400        71.8      0.9%
hold buffers           7,173      587.5     7.7%
repeaters              22,482     2,114.0   27.6%
placed standard cells  58,857     7,654.0   100%
taps and endcaps       12,121     353.4
fill                   1,234,819  35,749.3
decap                  0          0.0
=====================  =========  ========  =====

Of the 28,413 synthesized standard cells, 28,052 are placed (8,234 rebuilt as scan flops) and 361
were removed. The repeaters are 10,955 ``rebuffer#``, 8,455 ``load_slew#``, 660 ``max_length#``,
245 ``wire#``, 1,345 output and 822 input port buffers. The earlier estimate of about 12,300
repeaters matches the electrical repair of the routing stage alone ("Inserted 12346 buffers in
10413 nets"). The placed DEF already holds 11,784 ``rebuffer#`` cells, and the placement log shows
that they come from timing-driven global placement ("Total timing-driven delta area: 952.41
(+2249.41%)"), since repair_timing there inserted none.

Causes
------

For every hold buffer and repeater the script follows the nets forward past other added buffers
and unnamed logic to the first register, block pin, named gate or port. It names the module and
the clock root of what it reaches, or "several" where the ends disagree. It also finds, for every
end pin, the path with the most hold buffers from the last register, block or port.

In the tile, 1,256 hold buffers have a switch select register (``g_network[*].u_switch.select``,
on clk) at the start of their longest path. The receive side takes most of the class, with 952
hold buffers on the write data of the link FIFOs (``wdata_in``) and 255 on the three clock muxes
of each switch (AO22 select pins A2 and B2), and the longest paths into both start at a select
register. The tile's constraints create the receive clocks without a clock group or a hold
exception against clk, so these crossings are timed for hold like paths within one clock.

.. code-block:: text

   end                                                   hold  buffers  start
   g_network[1].u_switch.u_clock_mux_side.u_mux/A2         32       33  g_network[1].u_switch.select[1]$_DFFE_PP_/QN
   g_network[0].u_rx.g_regfile_storage.u_storage.u_macro/wdata_in[16]
                                                           25       27  g_network[0].u_switch.select[0]$_DFFE_PP_/QN

The tile's other large groups are the register file's scan hops (475 hold buffers on SI, because
the functional constraints hold only test_mode by case analysis and leave scan_en timed), the link
outputs (452 on ``*_tx_data``) and the memory write data (374 on ``wd_in``).

In the cluster, 5,378 hold buffers end in the link receivers' flop storage
(``u_gateway.g_link[*].u_receiver.g_flop_storage``), 5,770 of all hold buffers on D pins, and
5,610 end behind the receivers' write clock muxes. The largest starts are the tiles' transmit pins
(for example 850 from ``u_tile_w1/spine_net2_tx_data``). The data reach the storage directly while
the forwarded clock passes the write clock mux and the spine's tree, which fits hold repair making
up that insertion delay. The timing reports were not read to confirm it. The longest paths hold 33
hold buffers from a receiver's ``write_hold`` register (clk_cluster) to the reset pins of its
``write_pointer_gray`` flops. The tile's constraints give that pair a hold exception ("The write
side leaves reset 16 cycles after the read side"), and the cluster's constraints have none.

.. code-block:: text

   u_gateway.g_link[3].u_receiver.write_pointer_gray[0]$_DFFE_PP0P_/RESETN  33 hold, 34 buffers
     from u_gateway.g_link[3].u_receiver.write_hold$_DFFE_PP_/QN  clk_cluster
   u_gateway.u_inbound_buffer.u_storage.u_macro/wen_in   12 hold, 22 buffers
     from u_gateway.u_fabric_reset_sync.stage_2$_DFF_P_/QN
   u_gateway.u_outbound_buffer.u_storage.u_macro/ren_in   7 hold, 9 buffers
     from port m_axis_tready

The path with twelve hold buffers into a 64x64 buffer is on the inbound buffer's ``wen_in``. The
outbound buffer has at most seven on one path.

The pass-through bus takes the largest share of the cluster's repeaters. 4,882 repeaters end in
the four bus stations and 2,988 on the ``pass_south_out`` and ``pass_north_out`` ports, together
35% of the class. Another 5,327 end in the receivers' flop storage. 53 repeaters from electrical
repair lie on the tiles' forwarded clocks, which are signal nets in the DEF.

Failure on bad input
--------------------

A copy of the tile's DEF with ``hold5573`` renamed ``spare5573`` stopped the script with exit
status 1 and no table:

.. code-block:: text

   cell_classes: spare5573 (BUFx2_ASAP7_75t_R) fits no class

The tile's netlist against the cluster's DEF stopped on ``_29366_ (INVx1_ASAP7_75t_L) fits no
class``, the cluster without the tile's LEF on ``synthesized masters in no LEF: dspc_tile``, and a
run without FLOW_HOME on ``FLOW_HOME is not set``. ``make cells-by-class`` failed in the same way
while the cluster was being rebuilt, because ``build/cluster/synth.v`` was newer than its
``final.def`` (``_49075_ (AND2x2_ASAP7_75t_R) fits no class``), and it wrote no report.

Not checked
-----------

The causes come from connectivity and names, not from timing reports, so slack and the hold
margins behind each group were not read. A path's hold count follows the single path with the
most hold buffers into each cell and stops at registers and at gates that drive clock nets. The
clock tree DEF of the same cluster run lists eight buffers from the clock-net repair
(``wire20878`` to ``wire20885``). Six remain, four on clock nets that count as clock tree and two
on forwarded tile clocks, which are signal nets in the DEF, so these two count as repeaters. The
tile's layout logs were not in the frozen copy, so the origin of its 714 ``rebuffer#`` cells was
not traced.
