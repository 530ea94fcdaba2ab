Second sign-off of the routed tile
==================================

Three changes closed every failure of the first run that lay in the layout's own files. The placement
stage now puts a buffer on every data port after global placement, and the clock tree stage puts one on
each clock port that the tree left bare (the spine receive clocks). The shift constraints give the
eight ``*_tx_full`` inputs the bound of the functional constraints with no hold check, because they
enter a synchronizer in every mode. The sign-off configuration lists the five groups of crossings with
their schemes: the ``full`` and Gray pointer synchronizers, the reset, the write side's reset release and
the switch selects of the receive clock muxes. The last two are taken on their reason.

The tile RTL changed between the runs (a larger F for the link and the sender's stall taken straight
from its synchronizer), so the whole flow ran again from synthesis. The run was recorded, which writes
``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 166 s
   PASS  slack        39 of 39 items passed, 166 s
   PASS  drc          3 of 3 items passed, 546 s
   SIGNOFF FAIL tile (not signed off): 20 passed; failed: record; open: design, bench, coverage,
   mutants, gatesim, power, ir

The only failure was the pending row of the record check, which the recording itself cleared, so with
that row removed the verdict is OPEN.

==========================  ===============  ===============
figure                      first run        second run
==========================  ===============  ===============
setup, func SS              +26.1 ps         +26.0 ps
hold, func FF               +7.7 ps          +7.8 ps
hold, shift SS              -71.9 ps         +12.3 ps
ports without a buffer      203              0
unlisted crossings          231              0
clock skew                  112 ps           114 ps
port skew                   106 ps           102 ps
clock slew                  56 ps            55 ps
clock arrival, clk at SS    241 ps           227 ps
placed cells                15,562           15,720
SLVT share                  9.4%             11.0%
cell area                   2,176 um2        2,196 um2
utilization                 69.2%            69.5%
wire length                 101,500 um       105,300 um
==========================  ===============  ===============

The hold slack of 7.8 ps at FF leaves the 4 to 6 ps that flat timing is expected to lose inside the
tile. The checks that need the testbench (design, bench, coverage, mutants, gatesim, power and ir)
did not run, because the tile's ``bench`` entry is still empty. IR drop is therefore not measured, and
paths through the memories rest on their typical views, so they are estimates.

A third whole run, on the same layout rebuilt after a clean-up of the clock tree script and with the
record row gone, gave SIGNOFF OPEN with 21 checks passed, the record check among them.
