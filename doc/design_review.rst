Ottawa-DSPC design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it and worked
concrete cases through it. Rows R1 to R12 are the faults found then, and rows R13 to R17 are
cases found later against the fixed plan. Rows R18 to R25 come from the review of the changed
plan (the smaller tile and wider spine, the two-step reset, the quiet period, the load restart,
the timeout setting and the cell clock muxes), and rows R26 and R27 from the link model. Rows O1
to O4 come from the review of the floorplan revision at RTL freeze (the 200 x 400 um outline), and
rows N1 to N5 from the review of the revised plan by a reviewer who got only the requirements and
the plan. Rows D1 to D3 come from the same kind of review of the next change, which moved the
dispatch and arbiter to mid-height, and rows H1 to H5 from the review of the chip floorplan that
the cluster is handed off for (a channel of the chip below every cluster row). Rows L1 and L2
come from the review of the load low time, which keeps ``load`` low after a handshake. Each
row gives the failing case, the fix made in the plan or the reason for none, and the run that
covers it.

Every bench run named in the table passed in ``make bench`` at the commit given. The link
model results are those of ``make model``, listed in *Ottawa-DSPC plan* (Model check).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - The push stall let a sender run on while ``full`` was high. With ``full`` seen and the
       output register loaded at edge c, the register empties at c+1, the stall clears and the
       next word loads. One word every two cycles goes into a FIFO that has raised ``full``
       until unread entries are overwritten.
     - high
     - Writeback stalls while the synchronized ``full`` of any enabled direction is 1. The
       output register always empties at the next edge, and F counts its word.
     - bench run +test=backpressure, passes at commit 6acb27d (``make bench``). Link model, fast and slow sender cases pass.
   * - R2
     - Load entry and exit raced the words on the link. ``load`` cleared two cycles before the
       last data word passed the pointer synchronizer, so the last instruction was lost and the
       running core popped it as stream data. On entry, stream words left in the FIFO were
       paired as address and data, and a fabric reset between an address and its data word
       shifted every later pair.
     - high
     - The gateway holds a tile's words until the tile answers ``loading``. The tile waits for
       words in flight, discards its network-2 FIFO and resets the loader to expect an address.
       A reserved end address closes the load in order with the image.
     - bench runs +test=load and +test=dividers at divide-by-1 and divide-by-4, pass at commit 6acb27d (``make bench``)
   * - R3
     - One halted or misconfigured tile blocked the whole inbound path. With w2 halted, w1 and
       w0 stall and link 0 shows ``full``. The next word for tile 0 then blocks every beat
       behind it, including the status request and the LOAD write that would recover it. A
       switch word that turns network 2 away from the spine does the same.
     - high
     - A one-word holding register per link lets other beats pass a single waiting word. A
       second word for a tile that does not read waits at the head and blocks every beat
       behind it, the LOAD write included (*Ottawa-DSPC interface*, Dispatch and its order).
       Words for a halted tile are dropped and counted. A load forces network 2 to the
       spine, and switch settings take effect only when the load ends.
     - bench run +test=halt, passes at commit 6acb27d (``make bench``)
   * - R4
     - A reset of the cluster domain alone withdrew ``m_axis_tvalid`` without a handshake, and
       ``s_axis_tready`` stayed high for 2 to 3 fabric cycles into a FIFO about to be cleared.
     - high
     - The outbound port's last register is on the fabric side, and only ``rst_fabric_n``
       clears it. ``s_axis_tready`` falls within 3 fabric cycles of ``rst_cluster_n``, and
       beats accepted in those cycles are dropped.
     - bench runs +test=reset_cluster and +test=reset_fabric, pass at commit 6acb27d (``make bench``)
   * - R5
     - In shift mode the reset synchronizers are chain flops. Shift data reaching their last
       stage cleared the write-side pointer flops through their asynchronous reset and
       corrupted a flush pattern.
     - high
     - The write side's asynchronous reset is held inactive in test mode.
     - scan shift simulation through every chain with a 0011 flush pattern, passes at commit 6acb27d (``make bench``)
   * - R6
     - F = 16 assumed that ``full`` reached the sender within one sender cycle. The max-delay
       ceilings allow 2.25 ns inside one cluster and 4.5 ns across a cluster edge, so 18 to 20
       words arrive into 16 free entries. The gateway's F = 7 had the same fault (8 words). The
       write side's asynchronous release was also unsafe against a divide-by-4 sender still
       sending.
     - high
     - One flat bound of 2.5 ns covers the ``full`` wire and the forwarded clock. F is 18 in
       the tile and 9 in the gateway. The write side stays in reset with ``full`` high for 16
       receiver cycles after the receiver's reset ends.
     - Link model, fast and slow sender cases pass with one word spare, and the ratio-change
       case fails at F = 18. Bench runs +test=links and +test=reset_cluster
       with a divide-by-4 neighbor, passes at commit 6acb27d (``make bench``). Flat timing script.
   * - R7
     - The kit's single-port SRAMs have no write mask. A byte store overwrote the other three
       bytes, and a loader write of one instruction overwrote its row partner.
     - high
     - Byte and halfword stores read, merge and write, stalling the next memory access one
       cycle. The loader writes whole instruction rows.
     - bench runs +test=isa (every lane of both banks) and +test=load (an odd number of
       instructions), pass at commit 6acb27d (``make bench``)
   * - R8
     - With case analysis for divide-by-1, the divider's clock gates pass no edge in the timer.
       Every tile clock and forwarded clock would go untimed, and hold at the gateway links
       and cross-spine hops would first show at sign-off.
     - medium
     - No case analysis on the divider. Its enables are live registers, so timing sees the
       root clock's full rate.
     - First cluster placement's timing report, with the tile and forwarded clocks timed.
       Early sign-off of the cluster.
   * - R9
     - 500 ps in and 500 ps out on cluster links over-commits a link between two abutted
       clusters. The sender may use 710 ps after its clock at the pin while the receiver
       assumes 500 ps, a miss of 210 ps at SS while both clusters pass.
     - medium
     - Transmitted data must lie within 500 ps of its forwarded clock at the pin (output delay
       750 ps). Inputs keep 500 ps.
     - Cluster sign-off timing. The abutted link's sum in the integration notes.
   * - R10
     - Twenty scan ports left four chains for about 6,400 spine flops, over the limit of 1,500
       flops a chain.
     - medium
     - 24 scan ports, with two chains a tile and eight in the spine.
     - Scan target script in CI. Scan shift simulation, passes at commit 6acb27d (``make bench``).
   * - R11
     - The claimed margin with the 32x16 multiplier was false for a kernel with a multiply a
       word. 510 multiplies and a jump take 1,023 cycles, which is 498.5 words per thousand.
     - medium
     - The sustained kernel uses one ALU instruction a word and no multiply. A stream with a
       multiply a word meets the rate only with ``MUL_WIDTH`` = 32.
     - bench runs +test=workload (figure against 500) and +test=multiply, pass at commit 6acb27d (``make bench``)
   * - R12
     - The locked cell count, twice the estimate, differs from sign-off's reading of it as the
       planned size, which sign-off allows 1.5 times.
     - medium
     - None. The locked figure is a ceiling at twice each level's estimate, because synthesis
       settings alone move a count by half. The planned sizes stay in the plan and are reported
       against the measured counts.
     - First synthesis count in the runs table.
   * - R13
     - The switch changed the FIFO write-clock mux while a forwarded clock was still running.
       The runt pulse corrupted the Gray write pointer.
     - high
     - Before any select change, the FIFO shows ``full`` on every direction for 20 tile cycles.
     - bench run +test=switch_quiet, passes at commit 6acb27d (``make bench``). Link model, slow sender case passes, and 17
       cycles is the least that passes.
   * - R14
     - The 4,096-cycle timeout dropped stream words while the fabric applied legal AXI
       backpressure.
     - high
     - The TIMEOUT register enables the timeout and is off after reset. Words for a halted
       tile are still dropped at once.
     - bench runs +test=backpressure and +test=halt, pass at commit 6acb27d (``make bench``)
   * - R15
     - A word waiting in the gateway's holding register before a load became the loader's
       first address word.
     - high
     - A LOAD write discards the word in that tile's holding register.
     - bench run +test=load, passes at commit 6acb27d (``make bench``)
   * - R16
     - A fabric reset during a load left the loader out of step, with no way to restart it.
     - high
     - Every LOAD write restarts the load. The gateway waits for ``loading`` to fall and rise
       before it releases the tile's words.
     - bench run +test=load, with a fabric reset in mid-image and a reload, passes at commit 6acb27d (``make bench``)
   * - R17
     - The stream and link ports accepted words after the cluster logic had entered reset.
     - high
     - Closing sequence. ``s_axis_tready`` falls within 3 fabric cycles and every ``rx_full``
       is high within 3 cycles, and the logic enters reset 20 cycles later.
     - bench run +test=reset_cluster, passes at commit 6acb27d (``make bench``). Link model, the closing passes at 14 cycles.
   * - R18
     - A second ``LOAD`` could give the tile no rising edge of ``load``, since nothing cleared
       it, and the inbound port would then stop behind the tile's next word.
     - high
     - No change. The gateway drops ``load`` once it has seen ``loading`` at 0 and then at 1
       (*Ottawa-DSPC interface*, Loader and load protocol). The changed plan's text had left
       this out, and the plan now states it.
     - bench run +test=load, reload of a loaded tile, passes at commit 6acb27d (``make bench``)
   * - R19
     - A restart's discard could race words in flight, so that old image words became the new
       image's first address.
     - high
     - No change. A restart runs the whole entry sequence, the 20-cycle quiet period with
       ``full`` on every direction and 4 more cycles, before the discard, so every word in
       flight has landed and the synchronized write pointer has caught up.
     - tile unit bench, restarted load; bench run +test=load, passes at commit 6acb27d (``make bench``)
   * - R20
     - A tile halting one hop downstream (w1) stalls w0, w0's FIFO and the gateway's holding
       register for w0 fill, and the next word for w0 blocks every register write and status
       request behind it, with the timeout off after reset.
     - medium
     - A halted tile takes and drops every word that reaches its input FIFOs, so its senders
       never stall behind it.
     - bench run +test=halt, downstream tile halting mid-stream, passes at commit 6acb27d (``make bench``)
   * - R21
     - A two-cycle ``rst_cluster_n`` pulse could be missed by a tile at divide-by-4, whose
       synchronizer samples every fourth root edge.
     - medium
     - The tiles take the reset request from the gateway's reset controller, which holds it at
       least 24 root cycles. At power-up the dividers are reset by cycle 22 and the tiles 25
       cycles later, inside the 64-cycle minimum.
     - four-state reset run (``make four-state``); bench run +test=reset_cluster, passes at commit 6acb27d (``make bench``)
   * - R22
     - The spine, widened to keep the outline at 1:2 around the smaller tile, is mostly empty
       (under 15% of its rows used) and a fifth of the cluster's area.
     - medium
     - Not changed. The requirements fix the outline at about 1:2, the tiles at 53% start
       utilization and the channels at 10 um at most, and the tile's height is set by the
       instruction memory over the bank pair with 140 outer link pins between them. A shorter
       tile leaves a pin gap of about 4 um, too narrow to route the outer links. The spare width
       carries the bus and the gateway links.
     - floorplan check (``make tile-targets``, ``make cluster-targets``)
   * - R23
     - The plan's wording of the tile's macro arrangement contradicted itself.
     - low
     - Plan text fixed. The instruction memory is on the outer edge in the north half, and the
       two data banks stand side by side in the south half, facing across a blocked pin channel.
     - floorplan check, keep-out over the bank channel
   * - R24
     - The write side's hold-off of 16 cycles is 2.5 ns short of a divide-by-4 sender's
       reaction.
     - low
     - No change. ``full`` is high through the 20 cycles of closing before the reset and through
       the reset, so the sender has stopped long before the write side is released. The link
       model passes with a hold-off of 1 cycle when the closing is modelled.
     - link model, reset cases
   * - R25
     - An inverter and an AO22 select one of two clocks, and the switch selects one of four.
     - low
     - Plan text fixed. Each network has a tree of three 2:1 cell muxes and the test-mode mux,
       and the longer forwarded-clock path is in the tile's hold budget.
     - tile sign-off timing, hold in ``func``
   * - R26
     - A divide-by-4 tile whose divider withholds two root edges during a ratio change, while a
       divide-by-1 neighbor fills its FIFO, takes two more words after ``full`` than at a steady
       ratio, one more than F = 18 covers.
     - high
     - F raised to 20 for the tile FIFOs (``full`` at 12 words used), which is the formula with
       two words added for the withheld edges.
     - link model, ratio-change case; bench run +test=dividers, passes at commit 6acb27d (``make bench``)
   * - R27
     - The sender's stall was registered once more after its ``full`` synchronizer. That third
       stage used up the spare word of F and let a divide-by-4 sender's last forwarded edge
       overlap a select change at the end of a 20-cycle quiet period.
     - medium
     - The stall is taken from the second synchronizer stage directly.
     - link model, fast and slow sender cases; bench run +test=switch_quiet, passes at commit 6acb27d (``make bench``)
   * - O1
     - A 94.5 um tile (for a 200 x 400 um cluster) with the instruction memory stacked over the
       data banks (84 um) leaves 8.3 um of the outer edge for outer link pins that need 13.4 um
       or more. Keeping the stack needs a 101.8 um core, a 429 um cluster and 1:2.2.
     - high
     - The three memories stand in one row along the tile's south edge (outer bank, pin channel,
       inner bank, instruction memory), which leaves 50 um of the outer edge north of them to the
       outer pins (26.9 um). The south pin row crosses the memories on M5.
     - tile floorplan and placement at 61.992 x 94.5 um with every pin legal (run
       tile_outline_1); floorplan target script (``make tile-targets``)
   * - O2
     - At a goal of exactly 80,000 um2, rounding the outline up to whole rows and sites gives
       80,078 um2, a miss on the first run.
     - medium
     - The goal is 84,000 um2. The die is 200 x 400 um on the bump pitch, and the core holds
       1,473 rows of 3,667 sites inset from the edges, which the plan states.
     - sign-off goal ``die_area_um2`` (cluster sign-off)
   * - O3
     - In a 66 um spine the gateway fence, with both 64x64 buffers and every receive FIFO,
       reaches y = 118 um and wraps the bus stations at y = 100 um.
     - medium
     - Each gateway link (transmitter, holding register, ``full`` synchronizer, receive FIFO)
       stands in a strip beside its tile. The gateway fence at the south end then holds 281 um2
       of cells and reaches y = 15 um. No register is added in a ``full`` loop.
     - cluster placement with its fence report and picture (run cluster_outline_1); flat timing
       of the gateway links (``make flat-timing``)
   * - O4
     - On a 200 x 400 um outline with the old bump phase, the VSS bump row and column fall on the
       cluster's edge, which leaves VSS 21 whole pads instead of 32.
     - medium
     - VDD bumps at 12.5 + 50i um and VSS bumps at 37.5 + 50i um, a hand-off assumption in the
       integration notes. M5 straps at 1.08 um and M4 to M5 vias cross both 64x64 buffers.
     - static IR of the cluster with the tiles' current (cluster sign-off, ir) and the flat sum
       (``make ir-sum``)
   * - N1
     - With a register each way between the dispatch and a row's holding register, a word could
       be sent only every three cycles, under the one word per two cycles of the sustained test.
     - high
     - No design change. The RTL is unchanged and adds no register on these wires: they are
       combinational paths inside one ``clk_cluster`` cycle, as before the revision, so the
       handshake and its rate are those the bench measures. The plan's text now says so.
     - bench run +test=workload (``FIGURE stream_words_per_kcycle``); cluster sign-off timing of
       the row-to-dispatch paths
   * - N2
     - The tile's scan budgets (600 ps) cannot hold behind the cluster's 2.0 ns test ports plus
       about 0.3 ns of spine wire.
     - high
     - No change. In ``shift`` the tile's budget is 2.0 ns for every port, against the clock at
       the tile's own pin, which the cluster's tree delays by its insertion. The 600 ps figures
       are those of ``func``, where ``scan_en`` is held at 0.
     - flat timing in ``shift`` across both levels (``make flat-timing``)
   * - N3
     - The tile origins and pins could fall off the M4 and M5 track grids, and 200 um is not a
       multiple of the 48 nm pitch, so a second cluster column sees its pins off the chip's
       tracks.
     - medium
     - The tiles are placed on track (origins at multiples of 48 nm, which sets the channels to
       3.996 um), and the cluster's pins are placed on the cluster's own tracks at the tile pins'
       coordinates. Abutted copies meet pin to pin, and the integration notes state that the
       cluster's tracks repeat from its own origin.
     - drop-in check (``make drop-in``)
   * - N4
     - The outline cannot hold the cell ceiling. At 70% the tile holds about 14,500 cells, and
       the planned 24,000 would need 116%.
     - medium
     - The plan states the outline's capacity (about 14,500 cells at 70%) and that a larger
       synthesis must first take ``MUL_WIDTH`` = 16 or a new outline. The locked ceiling is not
       a size the layout must reach.
     - tile synthesis count against 11,287 in the runs table
   * - N5
     - The cluster's link ports have no minimum budget, so hold at the edges would be checked
       against the 500 ps maximum.
     - low
     - No change. The cluster's constraints give every link input a minimum of 0 against its
       forwarded clock and every link output a minimum of 0, which the limits state
       (``input_ns`` and ``output_ns`` from 0.0).
     - cluster sign-off timing, hold in ``func``
   * - D1
     - Moving the dispatch and arbiter to mid-height shortens the arbiter's round trip from about
       700 to 300 um, which at the plan's wire figures saves about 160 ps against the 176 ps miss
       of the trial at the south end, so the path could still miss.
     - high
     - No RTL change while the layout meets the path. With the box at mid-height the cluster's
       whole run meets setup on every register path at SS (+28.8 ps). A registered grant would
       be the fix if it missed.
     - cluster sign-off timing, setup in ``func`` (run cluster_signoff_2, register paths pass)
   * - D2
     - The paths between the stream buffers at the south end and the box (about 190 um) and from
       row 0 through the box back to the outbound buffer are about 340 um, as long as before.
     - medium
     - No change, as for D1. These paths carry less logic than the arbiter's round trip.
     - cluster sign-off timing, setup in ``func`` (run cluster_signoff_2, register paths pass)
   * - D3
     - The plan placed each link strip both below the divider and centred on the clock pin, and
       only the second fits the rows.
     - low
     - Plan text fixed: each strip is centred on its tile's clock pin, at 45%, with the divider's
       box inside it.
     - cluster floorplan (fence report)
   * - H1
     - The drop at the worst bump phase was never measured. Columns abut at 200 um, four pitches,
       so only the phase in y moves, by the channel's height from row to row. At some phases the
       edge row of pads lands only partly on the cluster and the edge strip is fed from a row up
       to a pitch away; scaling the hand-off phase's figures gave about 2.04% for VSS against
       2.0%. The plan also said the grid would not change.
     - high
     - The cluster's share and the sum with the tile's hold at the worst phase in y over one
       pitch, partly landed pads included, shown by runs at the phases that bound it, and the grid
       is strengthened before the release if a phase fails. The x phase is fixed.
       ``scripts/feed_points.py`` generates the feed points at any phase, and its survey of one
       pitch ranks the feed point sets by the distance from a point of the edge strips and the
       tiles' current rows to its nearest feed point and names every set within 5% of the worst:
       8.08, 10.58, 13.08, 15.58, 33.08, 35.58, 38.08 and 40.58 um. Sign-off's grid, power and ir
       checks run at each (``make cluster-ir-phases``).
     - sign-off's grid, power and ir at the hand-off phase and the six bounding phases (``make
       cluster-ir-phases``, runs handoff_4 at 029d26f and 713e151, and signoff_2 at 713e151): every phase passes, the worst
       VSS 1.92% at 40.58 um, 2.78% with the tile; the grid is unchanged. Feed point check seen failing on
       a phase list that is not the survey's (``make handoff-cases``)
   * - H2
     - The ``full`` loop crosses the channel twice (forwarded clock down, ``full`` back). A budget
       of 1.25 ns a cluster plus the channel gives 2.6 ns, which lets a third sender edge into
       the loop and 19 words into 18 free entries at divide-by-1 into divide-by-4.
     - high
     - Each cluster's own segments take at most 1.15 ns, as the cluster's constraints already
       bound them, which leaves 0.2 ns for both crossings. The flat timing writes each edge
       link's segments, and the drop-in check sums the sending and receiving clusters' segments
       and both crossings of every north-south and east-west link against 2.5 ns.
     - drop-in check, ``full`` loops (``make drop-in``, runs handoff_4 and signoff_2): 24 loops pass at 19 and
       119 rows, worst 758.0 ps; seen failing on a made-up 2,550 ps loop (``make handoff-cases``)
   * - H3
     - The 186 pins' escape needs only about 5 to 6 um; the row's through wiring sets the
       channel's height, and a crossing wire's load reaches the 10 fF that the outputs are
       signed off with at some tens of um of M5.
     - medium
     - The chip sets the height. The integration notes give the least height (19 rows, 5.13 um,
       from the escape onto M4 and M6) and the greatest that the cluster's figures cover (119
       rows, 32.13 um, where ``pass_south_out[136]`` reaches 10 fF with its partner's 4.45 fF),
       and the drop-in check runs at both.
     - drop-in check at 19 and 119 rows (runs handoff_4 and signoff_2): links and bus close at SS, TT and FF,
       heaviest crossing load 9.97 fF at 119 rows; seen failing on an 18-row channel (``make
       handoff-cases``)
   * - H4
     - 200 um is not a whole number of M5 pitches (0.048 um), so in two columns of three the
       cluster's M5 pins stand 16 or 32 nm off the chip's own M5 tracks.
     - medium
     - Crossings are wires at each pin's own x, and the channel's wiring uses the track grid of
       the cluster it reaches, as the integration notes state.
     - drop-in check, crossings (runs handoff_4 and signoff_2): 856 pairs at the same x and layer, on the
       cluster's tracks; seen failing on a pin moved by 48 nm across the channel and beside
       (``make handoff-cases``)
   * - H5
     - A chip of many clusters leaves the boundary clusters' outer links without partners, with
       ``rx_clk`` into the write-clock mux and ``tx_full`` into a synchronizer left floating.
       The fabric clock's skew between clusters is not stated either, though the bus's hold
       across the channel depends on it.
     - medium
     - The integration notes state the boundary ties (receive inputs low, ``tx_full`` high, the
       direction never selected) and the ``clk_fabric`` skew that the bus's measured margins
       allow between two clusters.
     - drop-in check, boundary and bus (runs handoff_4 and signoff_2): on each of the west and east edges 272
       inputs tied low and 8 tied high, 280 outputs open; the bus's least margin, +143.7 ps of
       hold at FF, gives 143 ps of ``clk_fabric`` skew
   * - L1
     - The 7-cycle low time rests on tile edges at most 6 root cycles apart, which holds only if a
       ratio change cannot start before the previous one has given an edge. The plan did not say
       so: with ``DIVIDE`` writes of 1, 2 and 1 taken on consecutive cycles during the low time,
       each withholding two more edges, the tile would sample no ``load`` at 0 and the restart
       would hang.
     - medium
     - The divider already starts a change only where the old ratio gives an edge and gives an
       edge at the new ratio before another can start. The interface states this, the bound of
       6 root cycles between tile edges, and that writing the applied ratio (3 and 2 alike)
       changes nothing.
     - spine unit bench run ``load_restart_divide_writes`` (``make unit-spine``), four
       ``DIVIDE`` writes behind a restart: the load ends, 184 tile cycles all at most 6 root
       cycles, passes at commit 8daae3e
   * - L2
     - A load now starts only on a rising edge of ``load`` seen on the tile clock, and neither
       document said what the tile's previous sample is when it leaves reset, or that a ``load``
       raised during a tile's longer reset is not lost.
     - low
     - The tile leaves reset with its last sample of ``load`` at 0, so a ``load`` raised during
       its reset starts a load once it leaves it. The interface states it.
     - spine unit bench run ``load_after_cluster_reset`` (``make unit-spine``), a ``LOAD`` as
       the first beat after a short ``rst_cluster_n`` with the tile at divide-by-4 before it,
       passes at commit 8daae3e
