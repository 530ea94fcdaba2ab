Cluster layout with the load restart mend (cluster_check_10 and cluster_check_11)
===================================================================================

The gateway change of commit f6a55f2 and the shift constraints of commit f0f29dd rebuild the
cluster from synthesis. The tile's RTL and constraints did not change, and its layout came out with the cell counts of
tile_signoff_16 (13,912 placed, 1,094 hold buffers, 1,178 repeaters, 2,072.5 um2). Each check below is ``signoff run signoff/cluster.toml --only
corners,parasitics,slack,electrical``, followed by flat timing on its extraction.

cluster_check_10 (f0f29dd)
--------------------------

Slack passed (setup +75.7 ps, hold +10.0 ps), and electrical failed::

  fail slew/func/SS: 84 pins over; worst load_slew62924/A 0.3693 ns (at most 0.32),
       u_pass_south_station_2.data_out[189]$_DFF_P_/SE 0.3693 ns (at most 0.32)

The 84 pins are two scan enable nets, each driven by a BUFx2 (``load_slew55885`` with 42 loads,
``load_slew55780`` with 40) that the repair at placement put in. The repair on the global routes
judged them within the limit on its estimated wires. The first attempt ran a whole
``repair_design`` in the hold ECO on the sign-off's extraction: it found 10 slew violations but
also resized 198 cells and added 224 buffers on 218 nets into or over the tiles, after which
1,297 endpoints missed shift hold (worst -118.0 ps) and the repair could not mend them all. That
attempt was not kept.

Fix: the hold ECO reads the sign-off's extraction, lists every pin over the slew limit and gives
the driver of each such net the strongest buffer of its family (``flow/cluster/eco.tcl``). On this
layout it changed the two BUFx2 to BUFx12f.

cluster_check_11 (381783c)
--------------------------

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  figures: period_ns=1.25 setup_slack_ns=0.075742 hold_slack_ns=0.010056

Flat timing on that extraction and the tile's passed every session. The worst tile link input is
516.0 ps against 550 (``u_tile_e0/south_net2_rx_data[20]``, func SS), shift hold in the spine
+9.0 ps at FF, and the ``full`` paths at most 566.1 ps against 2.5 ns.

=====================  ===============  ===============
cluster                cluster_check_9  cluster_check_11
=====================  ===============  ===============
commit                 b932201          381783c
setup (SS)             +21.0 ps         +75.7 ps
hold (FF)              +10.0 ps         +10.1 ps
electrical             pass             pass
worst link input       515.7 ps         516.0 ps
=====================  ===============  ===============
