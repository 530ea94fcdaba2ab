handoff_3: views, pin map and drop-in check on the signed-off layouts
=====================================================================

The hand-off was rebuilt with ``make handoff`` and ``make drop-in`` at commit 39d8697, from the tile
of tile_signoff_9 and the cluster of cluster_signoff_4. The cluster was built again from its
committed files on the way, since the last constraint change (comments) moved its stamps, and came
out with the same figures as the signed-off build (setup +34.6 ps and hold +8.7 ps at the end of
routing, 9,792 hold buffers). The whole hand-off took 4.5 minutes.

The pin map passed and equals doc/cluster_pin_map.csv: 3,018 signal pins and 2 supply pins, west
and east 560 each on M4, north 856, south 1,042 (661 on M5, 381 on M7). The drop-in check gives
the result of handoff_2 with the new views and feed points:

.. code-block:: text

   pass  beside: 560 pin pairs between the east and west edges
   FAIL  above: 856 pin pairs between the north and south edges, 1 unmatched
           unmatched: 186 pins on the south edge face no partner: clk_cluster, clk_fabric, ...
   pass  bumps
           note: VDD: 32 whole pads, every one over 9.0 feed points on average

===========================  ==============  ===============
abutment, corner             worst setup     worst hold
===========================  ==============  ===============
north to south links, SS     +351.1 ps       +263.7 ps
south to north links, SS     +295.9 ps       +336.2 ps
west to east links, SS       +388.5 ps       +290.8 ps
bus, SS                      +344.4 ps       +268.9 ps
links and bus, FF            +649.9 ps       +117.5 ps
===========================  ==============  ===============

Every link and bus pair meets its partner on the same layer and track and closes at SS, TT and FF.
The one fault is the one of handoff_2: the requirements put the stream ports, clocks, resets and
scan on the south edge at the spine, and in a column of abutted clusters that edge faces the north
edge of the copy below, where nothing meets them. A chip that stacks clusters needs a channel
between them or another pin plan, which is a decision for the chip and the plan, and was not taken
here.
