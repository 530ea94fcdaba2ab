Tile checks through the cluster's testbench
===========================================

The tile's ``bench`` entry is still empty, so sign-off skips every check that needs a testbench run. To
learn early whether the routed tile holds up in them, a scratch copy of the project was given an entry
that tests the tile where it stands in the cluster: the cluster's testbench, the rest of the RTL as its
files, ``dut.u_tile_w0`` as the instance, and the workload run alone. The layout was that of
``tile_signoff_2``. In that copy, bench, gatesim, power and ir ran with ``--only``.

.. code-block:: text

   FAIL  bench        4 of 5 items passed, 61 s
           fail pending/*: nothing fails under the pending row tile:bench: remove the row
   FAIL  gatesim      2 of 3 items passed, 223 s
           fail pending/*: nothing fails under the pending row tile:gatesim: remove the row
   FAIL  ir           2 of 3 items passed, 288 s
           fail pending/*: nothing fails under the pending row tile:ir: remove the row
   ir drop/VDD pass 0.71114 % (at most 1), 4.98 mV at g_network[1].u_rx.g_regfile_storage.u_storage.u_macro

Each check failed only on its pending row, which the trial's copy still held, so every item of
substance passed.

=============================  ======================
figure                         workload run
=============================  ======================
stream rate                    985 words a kcycle
power at TT                    27.1 mW
of which memories              23.7 mW
IR drop, VDD                   0.71% (4.98 mV)
IR drop, VSS                   0.53% (3.74 mV)
pins with activity             100%
=============================  ======================

The first try stopped because the cluster's RTL places a ``fakeregfile_64x64``, which the tile's
configuration did not name. The configuration now lists it with its model only. The worst drop lies
at the network 1 receive FIFO on the spine edge, where the memory's M4 supply pins are fed from the M5
straps alone. Coverage and mutants were not run. The memories' power is the stated per-macro figure,
so power and drop are estimates. These figures come from the copy, and the project's own run keeps its
pending rows until the ``bench`` entry is filled in.
