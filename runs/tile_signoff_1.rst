First sign-off of the routed tile
=================================

The tile was taken from placement through the clock tree, routing, fill and the GDS merge, and the
whole sign-off ran on ``build/tile/final.def`` and ``final.gds`` in both modes and at SS, TT and FF.
The clock tree was built on M5 estimates with a skew bound of 25 ps, after the five memory clock pins
were taken off ``clk``. They were hung on the nearest register leaf afterwards. Setup and hold were then
repaired at SS and FF with a hold margin of 6 ps. Global routing ended with no overflow and detailed
routing with no violation. The verdict was SIGNOFF FAIL. Seventeen checks passed, among them clocks,
constrained, exceptions, sdc, routing, drc, lvs, equiv and rtl.

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 87 s
           fail hold/shift/SS: -0.071934 ns (at least 0), outer_net2_tx_full to
           g_network[1].u_tx.u_full_sync.stage_1[3]$_DFF_P_/D; 8 of 4652 endpoints miss, by 0.412 ns in all
   FAIL  electrical   12 of 13 items passed, 87 s
           fail port_buffers: 203 ports meet logic with no buffer or pad between: north_net1_rx_data[0], ...
   FAIL  crossings    1 of 2 items passed, 68 s
           fail unlisted/func: 231 crossings with no [[crossing]] entry: ...
   PASS  drc          3 of 3 items passed, 300 s
           note: 12902 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL tile (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim,
   crossings, power, ir, slack, electrical, record

=====================  ===========  ===========  ===========
figure                 SS           TT           FF
=====================  ===========  ===========  ===========
setup, func            +26.1 ps     +211.1 ps    +252.3 ps
hold, func             +14.0 ps     +11.1 ps     +7.7 ps
setup, shift           +338.2 ps    +382.8 ps    +407.2 ps
hold, shift            -71.9 ps     -53.7 ps     -42.8 ps
clock arrival, clk     241 ps       170 ps       130 ps
=====================  ===========  ===========  ===========

Other figures: clock skew 112 ps, port skew 106 ps, clock slew 56 ps, 15,562 placed cells (9.4% SLVT),
69.2% utilization, 101,500 um of wire, no router or DRC violation beyond the stock markers.

Every check that needs the testbench stopped, because the tile's ``bench`` entry is still empty. These
are design, bench, coverage, mutants, gatesim, power and ir, so no IR drop was measured. The record check
fails until a run is recorded.

The three failures in the layout's own files have plain causes. In shift mode every input except the
clock, reset and mode pins gets an input delay against ``clk``, so the eight ``*_tx_full`` inputs are
timed for hold into the first stage of their synchronizers. In func mode the same paths carry a false
hold path, so the flow, which repairs with the func constraints only, never padded them. The placement
stage has no port buffers, so 203 link data and status ports drive or load logic directly. The crossings
between ``clk`` and the receive clocks (Gray pointers, ``full`` flags, the write side's reset release
and the switch selects of the receive clock muxes) and ``rst_n`` have no crossing entry. Each miss is
listed in ``signoff/pending``.

The flow's own timer also reports the clock gating checks on the switch's clock muxes (a select from
``clk`` against a receive clock) as hold misses of up to 253 ps at FF. Sign-off does not time those
checks. The select changes only while every forwarded clock is stopped, so the crossing entry carries
that reason.
