Tile port budgets
=================

The tile (``dspc_tile``) is hardened once and placed eight times, mirrored copies included, so one
set of port budgets holds in every placement. Link data is timed against its own link clock at the
pin, the forwarded ``*_rx_clk`` on the way in and the generated ``*_tx_clk`` on the way out, so
neither figure depends on the tile's clock tree or on where the tile stands. The load, status and
scan ports are timed against the mean arrival of ``clk`` at the tile's registers. The ``full`` flags
and the reset are asynchronous and carry a bound only.

Budgets
-------

Delays are the external delays of the constraints, in ns, and a minimum of ``none`` means that hold
is not checked. Each figure is the limit in ``signoff/tile.toml`` where that file has one, and the
delay or bound set by the constraint file in the last column.

=====================================================================  ===  =====  =========================  ========  ========  ==============
ports                                                                  dir  mode   against                    min (ns)  max (ns)  SDC
=====================================================================  ===  =====  =========================  ========  ========  ==============
``*_rx_data``, ``*_rx_valid``                                          in   func   ``*_rx_clk`` at the pin    -0.02     0.55      tile_func.sdc
``*_tx_data``, ``*_tx_valid``                                          out  func   ``*_tx_clk`` at the pin    -0.02     0.85      tile_func.sdc
``load``, ``scan_en``, ``scan_in``                                     in   func   ``clk``, mean arrival      0         0.6       tile_func.sdc
``loading``, ``halted``, ``scan_out``                                  out  func   ``clk``, mean arrival      0         0.6       tile_func.sdc
``*_rx_full``                                                          out  func   bound                      none      0.4       tile_func.sdc
``*_tx_full``                                                          in   func   bound                      none      0.4       tile_func.sdc
``rst_n``                                                              in   func   bound                      none      1.25      tile_func.sdc
``clk``                                                                in   func   clock, 1.25 ns             none      none      tile_func.sdc
``*_rx_clk``                                                           in   func   clock, 1.25 ns             none      none      tile_func.sdc
``*_tx_clk``                                                           out  func   generated from ``clk``     none      none      tile_func.sdc
``test_mode``                                                          in   func   held at 0                  none      none      tile_func.sdc
all but ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``*_tx_full``  in   shift  ``clk``, mean arrival      0         2.0       tile_shift.sdc
all                                                                    out  shift  ``clk``, mean arrival      0         2.0       tile_shift.sdc
``*_tx_full``                                                          in   shift  bound                      none      0.4       tile_shift.sdc
``rst_n``                                                              in   shift  bound                      none      1.25      tile_shift.sdc
``clk``                                                                in   shift  clock, 5.0 ns              none      none      tile_shift.sdc
``test_mode``, ``scan_en``                                             in   shift  held at 1                  none      none      tile_shift.sdc
=====================================================================  ===  =====  =========================  ========  ========  ==============

Clock exceptions
----------------

The switch muxes the receive clocks together with their data, and the timer sees paths from one
receive clock to another through these muxes. The switch takes data and clock from the same
direction with one select register, so data launched by one receive clock is never captured by
another. Such paths carry the exception below, where ``another`` stands for every clock of the
pattern but the launching one.

============  ====================  ====  ============  ===========  =============
from          to                    mode  setup         hold         SDC
============  ====================  ====  ============  ===========  =============
``*_rx_clk``  another ``*_rx_clk``  func  multicycle 2  not checked  tile_func.sdc
============  ====================  ====  ============  ===========  =============

A setup or hold entry reads ``checked``, ``not checked`` (a false path), ``multicycle`` with its
multiplier, or a ``max`` or ``min`` delay in ns.

Check
-----

``make tile-budgets`` reads both tables, the tile's sign-off configuration and both constraint
files. It fails on any port or clock pair whose figures differ between them, on a constraint that
the tables do not list and on a limit that no constraint carries. Exceptions from clocks to clocks
(multicycle paths, false paths, max and min delays and clock groups) are held to the exception
table, and never count as port settings.

Notes
-----

The link figures follow from the cluster's own link budgets less the port buffers and edge wires,
as derived in *Ottawa-DSPC plan* (Tile port budgets). The ``full`` bounds are the tile's share of
the 2.5 ns flat bound on the ``full`` path, and the bound on ``rst_n`` is one period, because the
reset enters only the reset controller's synchronizer.

The receive-clock exception relies on a stable select. A select changes only at the end of a quiet
period with every forwarded clock stopped.

In ``shift`` every register is clocked from ``clk`` through the test-mode muxes. The receive clock
pins then carry no clock and are timed as data like the other inputs.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF, in both modes.
