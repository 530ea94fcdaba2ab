Release 1.0 is not signed off: the drop-in check fails
=======================================================

Release 1.0 is commit 85bf76c. Its ``make signoff`` on a clean checkout (run signoff_1) gave
SIGNOFF PASS at both levels, and ``signoff run --release`` then passed at both levels on the same
build, with runs/signoff.csv, signoff/pending and the make prerequisites of commit 5aeb3da, which
change no design, constraint or flow file. The design is not signed off as a whole, because one of
the project's checks fails: the drop-in check, on the south edge's stream, clock, reset and test
pins in a stacked column.

=======================  ====================================================================
level or check           result
=======================  ====================================================================
tile, sign-off           SIGNOFF PASS (tile_signoff_10)
cluster, sign-off        SIGNOFF PASS (cluster_signoff_5)
tile, release bars       SIGNOFF PASS, 29 passed, ``record`` 18 of 18 within 2%
cluster, release bars    SIGNOFF PASS, 30 passed, ``record`` 18 of 18 and ``levels`` passed
flat timing              pass, every mode, corner and placement
``full`` sums            pass, 588.2 ps worst against 2.5 ns
IR sum                   pass, 1.94% (VDD) and 2.62% (VSS) against 3%
targets                  pass when run again on the run's build (see runs/signoff_1.rst)
scan shift, routed       pass, 2 tile chains and 24 cluster chains
four-state, RTL, routed  pass, four seeds each
pin map                  pass, unchanged from doc/cluster_pin_map.csv
drop-in                  fail: 186 south-edge pins face no partner in a stacked column
=======================  ====================================================================

What remains in signoff/pending:

.. code-block:: text

   drop-in    186 stream, clock, reset and test pins on the south edge face no partner when a
              copy stands below, so a column of abutted clusters leaves the chip no way to reach
              them; every link and bus pair meets and closes

The cause is in the requirements: the stream ports, clocks and scan stand on the south edge at the
spine, and the north and south edges carry links and the pass-through bus that abut the next
cluster. A chip that stacks clusters needs a channel between them or another pin plan, which is a
decision for the chip and the plan.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode) were built by
the same run into ``build/handoff``.
