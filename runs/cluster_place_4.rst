Placement on the routed tile's views
====================================

The tile's views now come from the routed tile, and the cluster's full-wire bounds follow the
split in the plan (Link flow control). Synthesis gave 28,347 standard cells with 8,314
registers, and placement met every path between the spine's own registers and the tiles:

.. code-block:: text

   registers to clk_cluster: 74.5 u_gateway.g_link[7].u_tile_state.load$_DFFE_PP_/QN -> u_tile_e3/load
   inputs to clk_cluster: -71.3 north0_net1_rx_valid -> u_tile_w3/north_net1_rx_valid
   worst setup slack to clk_fabric: 224.6 ps

All 146 endpoints that miss start at a link input port and end at a tile's receive pin. The port
buffer and 5 um of wire take 18 ps, and the routed tile's view asks for the data 448 ps after the
receive clock at its pin, where the tile's budget promises 550 ps:

.. code-block:: text

    500.0  500.0 ^ input external delay
     15.7  518.3 ^ input306/Y (BUFx6f_ASAP7_75t_SL)
      0.3  518.6 ^ u_tile_w3/north_net1_rx_valid (dspc_tile)
   -137.2 1112.8   clock network delay (ideal)
   -624.9  447.9   library setup time
    -70.7   slack (VIOLATED)

The miss is the tile's, against its own input budget, and it is reported to the tile flow. With
propagated clocks the port buffer on the receive clock will move the cluster's side by about 15 ps.

The full wires, bounded from the receiving tile's full register, all meet:

=========================  ========  ==========  =========
segment                    bound     arrival     slack
=========================  ========  ==========  =========
tile to rx_full port       650 ps    466 ps      +184 ps
tx_full port to tile       250 ps    31 ps       +336 ps
tile to tile               900 ps    546 ps      +493 ps
tile to gateway            1000 ps   744 ps      +233 ps
gateway to tile            900 ps    520 ps      +525 ps
=========================  ========  ==========  =========

Each bound sees the tile's own stretch only as its view's arcs give it, so the flat timing script
stays the check of the 2.5 ns sum. Shift timing and hold were not looked at in this run.

The early sign-off run on this placement (make cluster-early) gave SIGNOFF PARTIAL, with lock,
placement, exceptions, constrained and sdc passing.
