Shift budgets of the resets and link inputs (shift_ports_1)
===========================================================

The specification's limit gives every cluster port 0 to 2.0 ns in ``shift``. Until commit
f0f29dd the shift constraints took ``rst_cluster_n``, ``rst_fabric_n`` and every ``*_rx_data``
and ``*_rx_valid`` as asynchronous instead (a 1.0 ns bound without clock latency and no hold
check), and no list recorded the departure. The resets now have the limit's 0 to 2.0 ns and meet
it. The link inputs keep the bound at the cluster, a departure listed in ``signoff/pending``, and
flat timing times them to 0 to 2.0 ns.

Measurement
-----------

The constraints with these ports timed were first read on the routed layout of the first build of
RTL f6a55f2 (hold repair without the new budgets), on the sign-off's extraction, one corner at a
time:

=========================================  ==============  ==============
hold in ``shift``, cluster level            SS              FF
=========================================  ==============  ==============
resets into the reset synchronizers         -47.4 ps        -36.6 ps
link inputs at the tile pins                -28.2 ps        -13.9 ps
=========================================  ==============  ==============

The reset paths are real: in ``shift`` each reset reaches the first stage of its synchronizer,
whose data pin is timed although ``scan_en`` selects the scan input. The link-input figures are
not. The worst is ``east3_net1_rx_data[28]`` against ``u_tile_e3/spine_net1_rx_clk``, a hold arc
of the tile's view between the outer side's data and the spine side's receive clock. The views
are written in ``func``, where a receive FIFO is written on its receive clock. In ``shift`` the
test-mode mux writes every FIFO on the tile clock, the receive clock pins clock nothing, and the
switch never pairs one side's data with another side's clock. Flat timing, with the tiles'
netlists and the test-mode mux resolved, times the same inputs against the FIFOs that ``shift``
clocks: +65.9 ps at FF and +171.0 ps at SS on that build.

Fix
---

The resets are timed and repaired for hold in ``shift`` at both the shift stage and the hold ECO,
each with the port's input taken 20 ps early, because flat timing takes the port reference from
the mean over every register, which stands about 15 ps after the spine's mean at FF.

Commit f0f29dd first timed the link inputs for setup at the cluster and left their hold to flat
timing by an exception to the tile pins. The sign-off's early run on continuous integration then
failed on it::

  FAIL  constrained  18 of 19 items passed, 1136 s
        fail port_hold: 792 ports are timed against a clock for setup, with hold cut (give an
        asynchronous one a set_max_delay): east0_net1_rx_data[0], ...

Meeting the views' arcs instead would need up to 37 ps of hold delay at SS on 168 link inputs,
whose func arrivals stand at 500 to 507 ps against the tile's 550 in flat timing. The link inputs
are therefore bounded as asynchronous where the tiles are views, as before, and get the limit's
0 to 2.0 ns where the tiles are hierarchies, so flat timing checks them against the limit
(``constraints/cluster_shift.sdc``, section link inputs). The pin map now gives each mode's timing,
clock and reference.

Result
------

On the layout of commit 381783c (link inputs with the exception to the tile pins, the same
repairs as without it, since neither form pads them), with the sign-off's extraction of both
levels:

=========================================  ==============  ==============
hold in ``shift``                           SS              FF
=========================================  ==============  ==============
resets, cluster level (precheck)            met             met, +10.1 ps worst of all paths
resets, flat                                +64.7 ps        +35.0 ps
link inputs, flat                           +147.9 ps       +46.9 ps
link inputs, setup, flat                    +2,207.6 ps
=========================================  ==============  ==============

Not checked: the cluster's own sign-off times neither setup nor hold of the link inputs in
``shift`` against the limit. That rests on flat timing, which ``make signoff`` runs.
