Placement gate of the tile
==========================

The placement stage, which CI runs, now stops on four kinds of fault. Every layout stage fails when its
log shows a constraint that named nothing or was dropped. At the end of placement, ``global_connect``
runs and every supply pin of every instance must sit on a net of its kind, ``check_placement`` must be
clean, each macro must be placed, inside the core, clear of the other macros and in N or MY, and no
endpoint may be unconstrained. The timer lists the forwarded clock ports and the first stages of the
``full`` and reset synchronizers as unconstrained, so the gate passes an endpoint that carries a clock's
source or that a ``set_max_delay`` bounds. On the clean tree the stage passes with the figures of
``tile_place_3``.

Each fault was planted once in a scratch copy of the project under the build folder and run through
``make tile-place``:

.. list-table::
   :header-rows: 1

   * - fault
     - what stopped the run
   * - output delays of ``loading`` and ``halted`` deleted
     - ``unconstrained endpoint: halted`` and ``... loading``, then ``2 unconstrained endpoints``
   * - ``*write_pointer_grey*`` in a ``set_max_delay``
     - synthesis, which stops on a constraint that names nothing, and with the old netlist kept the
       floorplan stage, whose log held the timer's warning that the instance was not found
   * - instruction memory placed in R180
     - ``macro u_instruction_memory.u_memory.u_macro: orientation R180, allowed R0 MY``
   * - ground connection rule on ``^GND$``
     - ``13203 supply pins unconnected``

The grid stage's ``check_power_grid -net VSS`` passed with the wrong ground rule, because the rails and
straps still join. Only the pin check at the end of placement caught it. A failed stage now also
deletes its database (``.DELETE_ON_ERROR``), so that the next make call runs the stage again and cannot
pass on an old result.
