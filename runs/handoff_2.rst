handoff_2: views, pin map and drop-in check on the 200 x 400 um layout
======================================================================

The hand-off was built from the routed layout of commit 2f449eb (tile_outline_10 and
cluster_outline_5) with ``make handoff``, ``make pin-map`` and ``make drop-in``. The cluster's
abstract and its Liberty views at SS, TT and FF were written one corner to a session from the final
database, which the hold ECO writes, and its parasitics.

The pin map passed: 3,018 signal pins and 2 supply pins, each on its edge with its layer, centre,
clock and budget (doc/cluster_pin_map.csv). West and east hold 560 pins each on M4, the north edge
856 (568 on M5, 288 on M7) and the south edge 1,042 (661 on M5, 381 on M7).

The drop-in check placed two copies beside each other and two above each other. Every one of the
560 pin pairs between the east and west edges and of the 856 between the north and south edges
meets its partner on the same layer and track, with no short and no overlap. The abutted links and
the bus close at every corner with the clusters' own views:

===========================  ==============  ===============
abutment, corner             worst setup     worst hold
===========================  ==============  ===============
north to south links, SS     +118.9 ps       +350.7 ps
west to east links, SS       +133.8 ps       +383.0 ps
bus, SS                      +241.5 ps       +333.1 ps
links and bus, FF            +588.9 ps       +162.4 ps
===========================  ==============  ===============

The bump check passed on the stated phase (VDD at 12.5 + 50i um, VSS at 37.5 + 50i um): each rail
has 32 whole pads, and each of the 98 feed points of each rail lies under a pad on an M9 strap of
the abstract. The check was first written for straps that reach the die's edges, and failed on
this layout, whose core is inset from them; it now holds each feed point to a pad and an M9 strap,
and was seen failing on a feed-point file with one point moved 12 um off its strap.

The check fails on one fault, which stands in signoff/pending: the 186 stream, clock, reset and
test pins on the south edge face no partner when a copy stands below, since the requirements put
them on the south edge at the spine and the cluster below has no pins there. A column of abutted
clusters leaves the chip no way to reach them, so the chip needs a channel between the rows of
clusters or feed-throughs in the cluster. Neither was built.

.. code-block:: text

   pass  beside: 560 pin pairs between the east and west edges
   FAIL  above: 856 pin pairs between the north and south edges, 1 unmatched
           unmatched: 186 pins on the south edge face no partner: clk_cluster, clk_fabric, m_axis_tdata (64), ...
   pass  bumps
   DROP-IN FAIL: 1 faults
