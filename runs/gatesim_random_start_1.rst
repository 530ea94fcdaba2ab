Gate simulation from a random start
===================================

The sign-off command's gate simulation of the routed tile (``--only coverage,mutants,gatesim,power,ir``
on commit 0de2a63, the tile's bench entry testing every copy in the cluster testbench) passed on the
synthesized netlist and failed four runs of the routed one, all from random start 1:

.. code-block:: text

   fail final/test=isa: fails from seed1: ... isa phase 0: tile 2 returned 162 words, expected 153
   fail final/test=links: fails from seed1: ... links phase 2: tile 2 returned 33 words, expected 24
   fail final/test=dividers: fails from seed1: ... dividers phase 0: tile 2 returned 10 words, expected 1
   fail final/test=load: fails from seed1: ... load phase 3: tile 2 returned 25 words, expected 16

The RTL showed the same fault when the testbench was run in Verilator with random register
contents (``+verilator+rand+reset+2``), on other tiles for other seeds, so the netlist was not to
blame. A trace of the gateway's receive FIFO for tile 0 (seed 5) showed the cause. The write side's
reset (``write_hold``) started at 1, so the simulator saw no rising edge on it and never applied the
asynchronous reset. The binary write pointer (10) and the Gray write pointer (decoding to 6) kept
their random, disagreeing values through the reset. The read side cleared its pointer to 0, took
the Gray pointer across, and after the first real word counted four stale entries as words.

In silicon the reset is level-sensitive and clears both registers, but the same hazard would stand
for any simulation of the netlist, so the design was changed at the cause. The write side now
stores only the Gray pointer and decodes the binary one from it, and the read side follows the
synchronized write pointer throughout the hold-off instead of clearing to 0. Whatever state the
write side starts in, the two sides agree when it is released.

=========================================  =========================  ==========================
run                                        before                     after
=========================================  =========================  ==========================
``make bench``, twelve runs                pass                       pass
RTL from random starts                     seeds 1, 2, 5, 6, 8 fail   seeds 1 to 11 pass
                                           (3, 4, 7 pass)             (every run tried)
tile, spine and four-state unit benches    pass                       pass
=========================================  =========================  ==========================

The routed tile was rebuilt from synthesis on the new RTL, and the gate simulation is judged again
by the next whole sign-off of the tile.
