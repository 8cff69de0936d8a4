Design review
=============

The plan was reviewed before design work for faults in ordinary operation, at
limits, in errors and in mode changes, and against its budgets. The table keeps
each finding, its severity, the fix in the design and the test or run that
covers it. A second reading of the plan found the cases R-1 to R-4. The
status column says whether the covering test or run has been carried out on
the design. Where it has not, the item is open. CR-1 to CR-4 were found on the
revision of the plan after the first full pass, before its implementation.
CR-5 to CR-14 were found on the implementation of that revision by a reader
who had no part in it, working concrete cases against the budgets from the
scripts, the RTL and the run records, without running anything.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - DR-1
     - The backward engine's state after sample t is the symbol at t - 1. Filed
       at position t it gives a row one symbol late, and a model written from
       the same rule agrees with it.
     - high
     - The backward engine writes position t - 1 at sample t (Detection).
     - Noiseless run of known symbols, every decision equal to the symbol sent.
       Passes (run ``noiseless``, every decision equal to the symbol sent).
   * - DR-2
     - With one clock gate per engine, a window's last steps wait for the next
       window's samples, and the last windows never leave when ingress stops.
     - high
     - Every engine stage has its own valid bit and gate enable.
     - Pauses right after a window's last beat and ingress stopped for good,
       every window out within 88 cycles. Passes (run ``pauses``, largest
       latency 84 cycles).
   * - DR-3
     - A synchronous reset does not reach registers behind closed clock gates,
       so stale results leave after a reset.
     - high
     - The reset is ORed into every gate enable.
     - Compute reset in mid-traffic, first window after it bit-exact, and gate
       simulation from all ones. The RTL runs ``compute_reset`` and
       ``noiseless`` (a reset sampled low at exactly two edges while the
       engines stand between windows, then a new table and stream checked
       bit-exact from window 0) pass, and the tile's gate simulation passes
       every run from three random starts and from all ones (tile sign-off).
       The top's gate simulation passed every item in the first whole
       sign-off run of top run G (recorded). Done.
   * - DR-4
     - Chaining each tile chain through all sixteen tiles gives about 4,800
       flops per chain against 450.
     - high
     - Each tile chain has its own top port pair (192 chains), and the top's own
       chains stay under 450 flops.
     - Shift simulation through every chain and the chain check. The tile's
       twelve chains of 324 flops shift a pattern (``check_shift``), and the
       top's thirteen chains hold 431 to 434 flops (``check_floorplan``). On
       top placement D with the routed tile, all 206 chains (68,061 flops,
       longest 434) shift a pattern (``check_shift``). On the final netlist of
       top run G with the final tile netlist, all 206 chains shift a pattern
       (``check_shift``, 498 shift cycles). Passes.
   * - DR-5
     - The first clock budgets gave 598.5 ps of insertion and 126 ps of skew with
       the 5% derate.
     - high
     - 390 ps to the tile pin, 170 ps inside, 25 ps and 35 ps of skew, LVT trunk
       on M6 and M7.
     - Insertion and skew measured over both levels flat at every corner.
       The tile's tree takes 194 to 242 ps from its pin at SS (its slow view)
       against the 170 ps planned, and the top's tree of run F reaches the
       tile pins at 384 to 409 ps and its own registers at 487 to 651 ps in
       the flow's estimate (``runs/top_route.rst``). Measured flat on the
       routed top run G (``check_clock``, sign-off derates): insertion
       921.3 ps and skew 328.4 ps at SS. Run H, with the trunk and tree on
       wide M6 and M7 wires: 696.4 ps and 235.8 ps at SS, both still
       missed. Open.
   * - DR-6
     - A table update that reaches the tiles mid-window gives symbols that match
       neither table.
     - high
     - Engines copy the tile's table at a window's first step. The tile loads
       a new table only with the first word of a window at or after the
       reported window.
     - Update in mid-traffic, bit-exact with the model switching at the window
       read back over the ring. Passes (runs ``update`` and ``stalls``).
   * - DR-7
     - N other than 48 breaks egress beats, bank conflicts or the line rate.
     - medium
     - N is 48, and the size estimate is corrected instead.
     - First synthesis cell counts against the estimates. Done: the tile has
       34,845 cells against 26,000 and the top 38,972 against 22,000, and the
       specification's planned sizes were corrected (Size).
   * - DR-8
     - The first latency table left out a crossbar register and the grant round
       trip.
     - medium
     - No column register, reverse read of the last word in the cycle after its
       write, grants after the tile reports its last step.
     - The workload's ``latency_cycles``, held by the top's limits. Passes
       at 84 cycles against 88.
   * - DR-9
     - Column registers and a row of banks at the centre crowd the crossbar.
     - medium
     - No column-stage registers, one bank per column.
     - The top's first synthesis count and placement congestion map. Global
       routing with the 40 um strip overflowed 27,492 to 56,636 edges on the
       horizontal layers around the centre of the strip, where about 2,200
       nets cross, most of them bank read data. With the strip raised to
       60 um the route stage's global route left 134 edges to the detailed
       router (``runs/top_route.rst``). Run G's detailed route, bounded at ten
       passes, left 525 markers at bank 3's corners and in a cell cluster
       east of bank 4, and run H's left 476 at the same spots. Open.
   * - DR-10
     - Case analysis on ``scan_en`` in both modes leaves its tree untimed.
     - medium
     - ``func`` holds it at 0, ``shift`` gives it an input delay on both clocks,
       and it is not registered at the tile edge.
     - Early and full timing checks in both modes. The tile's whole run and
       the top's early run pass the constraint checks in both modes, and the
       top's first whole run (run G, recorded) passed its constraint,
       exception and SDC checks and timed both modes at every corner. Done.
   * - DR-11
     - Ungated banks draw 6.05 mW each before the requirements' 4 mW.
     - medium
     - ``rclk`` and ``wclk`` are gated by their enables, one bank per column.
     - The top's power and IR checks. The first whole run of top run G
       passed its power check at 281.9 mW with the banks' gated clocks and
       the workload's activity, and its IR check read 4.23% (VDD) against the
       top's 1.5%, most of it where the analysis draws each tile's current in
       at its mid-height. Run H, with an M6 pair at each tile row's
       mid-height and a 10.8 um mesh on M7 to M9, read 281.7 mW and 2.64%
       (VDD), worst beside bank 0. Open on IR.
   * - DR-12
     - Final-row capture and replicated decisions were not counted.
     - low
     - Rows fuse straight into the result buffer, decisions are counted.
     - The tile's first synthesis flop count and chain lengths. Done: 3,888
       flops against 3,700, twelve chains of 324.
   * - R-1
     - The two engines of a tile stall separately, so after a pause the
       forward engine can start the next window and change the rows that fusion
       of the late window still needs.
     - high
     - Both engines step in lockstep. A step needs the next sample of both
       streams, so they start and stall on the same cycles.
     - A twelve-cycle pause at full rate that makes one window's first
       reverse read lose its bank, bit-exact. Passes (run
       ``bank_contention``).
   * - R-2
     - Grants issued from the schedule can reach a tile whose late window has
       not finished, and the plan did not say what the tile does.
     - high
     - The tile raises ``res_ready`` after its last step, and the sequencer
       grants only then, in window order and at least four cycles apart.
     - The same pauses, egress in order with no overlapping beats. Passes (run
       ``bank_contention``, each window's beats consecutive and in order).
   * - R-3
     - A delayed window can load the table meant for a later window when the
       shared table bus changes between the two loads.
     - high
     - The table bus changes only when a new table is taken, and a table is
       taken only when every tile holding a window completed since the last
       take has loaded the previous one. Loads are tagged by window number.
     - An update tagged between pauses placed before two window completions,
       bit-exact. Passes (run ``update_pauses``, ``UPDATE_WINDOW`` reads 24,
       window 23 on the old table and 24 on the new one).
   * - R-4
     - A ring reset during a table copy can mix cleared and new bits, and a
       compute reset leaves a pending update undefined.
     - medium
     - The table registers have no reset and are frozen while an update is
       pending. After a ring reset, which withdraws the request, the last
       possible take lands before the first new table write while three
       ``clk`` periods are shorter than five ``ring_clk`` periods. The rules for
       each single-domain reset are stated in the interface chapter, and a
       taken table applies from window 0 after a compute reset.
     - Ring reset and compute reset each in the middle of an update. Passes
       (run ``update_reset``: 14 ring resets from 0 to 7 ring cycles after a
       commit at two ring clock periods, each leaving wholly the old or wholly
       the new table, and compute resets against a taken and a pending
       commit).
   * - CR-1
     - Binding each bank's read address register to its column adds 240 to
       290 um to the scheduler's 23 to 30 cell one-cycle paths, and moving
       the egress sequencer east adds about 90 ps to ``res_ready``.
     - high
     - The scheduler, the read address registers and the egress sequencer
       stay free at the strip's centre; only data-path registers are bound
       (Floorplan).
     - Scheduler, grant, ``out_valid`` and ``in_ready`` slack on the routed
       top. Open: top run J was judged at the tree and global route only. At
       its tree the worst path was ``ingress.window_count`` to the
       scheduler's ``read_stream`` and ``read_address`` (-44.4 ps), because
       the binding had sent every ingress register west; the window counters
       are free again from trial K on. On top Z5, routed with 2,182 markers
       and extracted, after the ECO's threshold swaps: the scheduler's grant
       chain (tile 13's ``reverse_reader.slot`` to the ``granted``
       registers of tiles 8 to 12, 28 cells) -300.3 ps, its paths to the
       banks' read addresses -267.9 ps (flow figures, closure record).
       Its sign-off run (top sign-off 3) read -415.8 ps on the reset tree
       first. On Z5's final database the grant path's worst stage is a
       NAND3 (``_35473_``) taking 350 ps at SS behind a 614 ps input slew,
       the worst of the run's 326 slew misses, on a 51 fF buffer net at the
       strip's middle; ``out_valid`` and ``out_data`` met +6.6 ps setup at SS
       and ``in_ready`` +40.5 ps (an OpenROAD session on Z5's final database
       and SPEF). On top Z8 (the mended RTL, top sign-off 4) the worst
       setup path is again the grant chain, tile 7's
       ``reverse_reader.slot`` to tile 9's ``granted``, 28 cells across
       the strip's middle, -330.6 ps at SS; ``in_ready`` meets its budget
       by 14.9 ps at SS and ``out_valid`` misses by 4.7 ps (``make
       port-slacks``). Open.
   * - CR-2
     - The compute reset synchronizer at the corner masks ``out_valid`` and
       ``in_ready`` too late.
     - high
     - Its second stage is fixed at the middle of the strip; only the ring
       domain goes to the corner.
     - ``out_valid`` and ``in_ready`` slack on the routed top. Open. On top
       Z5 (flow figures after the ECO's swaps) the synchronous reset's tree
       from ``reset_release`` at the strip's middle to the columns' crossbar
       registers, the scheduler and the tiles' ``rst_n`` holds the worst
       setup paths, -415.8 ps over 12 to 17 cells; ``out_valid`` and
       ``in_ready`` were not among the compute clock's worst 400 endpoints (closure
       record). Top Z5's sign-off run (top sign-off 3) has the same worst
       path, -415.8 ps at SS; ``out_valid`` and ``out_data`` met +6.6 ps
       setup at SS and +64.6 ps hold at FF, ``in_ready`` +40.5 ps and +71.4
       ps (session on Z5's final database and SPEF). The reset tree ran 15
       cells, north and south of the strip and back, mostly on lower-layer
       wires; the reset's two nets now run along the strip through a
       repeater a column (``flow/chain_mlse_top.tcl``, top Z6, closure
       record). On top Z6 the sign-off command's slack check (run alone,
       no sign-off) reads ``out_valid``'s output setup at -22.9 ps from
       ``reset_release``: the chain lengthened the reset's path to
       ``out_valid``, which Z5 met. On top Z8 (top sign-off 4) the reset
       paths are off the worst setup paths, and ``out_valid``'s output
       setup from ``reset_release`` is -4.75 ps at SS, its only failing
       port (``make port-slacks``: -4.7 ps; ``in_ready`` +14.9 ps). Open.
   * - CR-3
     - Repairs and the ECO move the clock after it is balanced.
     - high
     - The trunk, tree, taps, column buffers and their delay cells are kept
       out of global-route repair; the clock trim after detailed routing is
       not built yet.
     - ``check_clock`` flat at SS, TT and FF on the sign-off database. Open:
       on top Z5's final databases 618.2 ps and 204.8 ps at SS, skew 171.7
       ps at TT and 152.1 ps at FF (run H 696.4 and 235.8 ps at SS); on
       top Z6's 610.1 ps and 196.3 ps at SS, on top Z8's 616.3 ps and
       202.7 ps at SS and 152.7 ps skew at FF; the trim after routing is not
       built. On Z5's final database the top's own registers of the compute
       clock spread from 487.7 ps (``crossbar.win_cfg[0]`` at the west
       end) to 616.4 ps (column 1's stream words), an OpenROAD session
       without derates (closure record).
   * - CR-4
     - The trunk's share is below every recorded stage delay.
     - medium
     - The share is 330 ps, with narrower windows (Clock tree).
     - Tap and tile-pin arrivals on the extracted top. Open. On top run J's
       tree (placement parasitics, derated) the tile pins arrived at 389.3 to
       409.7 ps, over the share and over their 5 ps window.
   * - CR-5
     - The table registers, bound at the centre, land on bank 3's keep-out
       and halo (57 of 128 targets) and end at its edges, the spot of run H's
       router markers, ahead of bank 3's own read registers.
     - high
     - From trial K0 the centre box starts east of bank 3's halo.
     - Global-route overflow map around bank 3. Open: trial K0 still
       overflowed about 1,200 edges at banks 3 and 4, where its free
       scheduler settled (closure record). With the binding spread to half
       density (top U) bank 3's global-route overflow is gone, but the
       marker map after top V's second detailed pass puts 81% of the listed
       M2 to M4 markers between x 250 and 375 um, at the free scheduler,
       sequencer and table registers packed at the die's middle. Spreading
       that logic to 40% density (top X) left more markers, not fewer
       (91,815 after the second pass against 85,847); 2,732 nets cross the
       centre line at x 325 um, most of them the free logic's own wiring
       and 840 broadcast chain segments, against 3,739 horizontal tracks in
       the strip before reserve, rails and pin access (closure record).
       X's route stopped after six passes at 51,291 markers, 98.5% of the
       listed lower-layer markers at x 250 to 375 um. A scratch probe with
       a 15% reserve on M2 to M4 there, which sends part of the middle's
       nets over the tiles on M6, left 41,716 after two passes and 14,766 after four (clock wide
       rules off, no repair); it needs the clock routed first (CR-11).
       With the wide nets routed first and every net routed again after
       the global route's last repair (top Z3, cdf7fad) the flow's route
       left 77,369 and 22,989 markers after two passes (run G 56,220 and
       25,905). Run on (top Z4) it fell to 2,732 markers after ten passes
       and 1,350 after fourteen, the last passes 17 to 30 minutes each on
       the strip's middle at x 320 to 345 um (1,184 of 2,182 listed
       markers after the eleventh pass), where the global route left most
       of its overflow, beside banks 3 and 4 (closure record). Open.
   * - CR-6
     - The scheduler and egress sequencer at the centre are split between the
       column 3 and column 4 clock branches at the die's middle, which the
       column balance may leave 15 ps or more apart.
     - high
     - Tried in trial K: the scheduler, read addresses, egress sequencer and
       table registers bound in a 35 um box on column 4's branch alone. It
       met setup and hold at the tree (0.0 and +2.4 ps) but overflowed the
       global route by 38,677 edges between banks 3 and 4, so the flow went
       back to the free scheduler.
     - Setup of the scheduler paths with launch and capture column on a
       routed top. Open. Trial R (closure record) confirmed the risk: with
       the banks' spans kept free of cells the scheduler split over columns
       3, 4 and 5, and its paths missed by 148 ps at the tree against 31 ps
       at placement.
   * - CR-7
     - The 550 um broadcasts (bank 7 to column 0, ingress packing to bank 7's
       write registers) were bound before being timed.
     - medium
     - Not fixed: to be timed at global route.
     - Setup of ``crossbar.banks[7].side_word`` to column 0's stream registers
       and of ``ingress.pack_*`` to ``banks[7]`` at SS on global-route
       parasitics. Open. Timed at placement since the broadcasts run in
       column chains (trials L to R): with the column's loads on each
       repeater, bank 6 to column 0 missed by 76 ps and the packed words to
       bank 7 by 80 ps (trial L); with a drop buffer a column, bank 0 to
       column 7 came within 24 ps (trial M), and in trial R no broadcast was
       among the worst paths at placement (-30.6 ps, all scheduler paths).
       On run T's global route (layers by resistance, no reserve, before
       repair) bank 1 to column 7 missed by 209.2 ps: six chain stages of 89
       to 126 ps and a launch clock 60.8 ps later than the capture clock
       (closure record). On top T4's global route (M6 without the reserve,
       after design and hold repair) it is the worst path at -141.0 ps:
       six BUFx6f chain stages of 78 to 111 ps (RVT, about 22 fF each) and
       a launch clock 50.5 ps later than the capture clock; the ECO's
       threshold swaps are the next step on it.
   * - CR-8
     - The tile's tree (152 to 199 ps in its slow view) misses its 190 ps
       share and its 25 ps spread, so the flat skew comes to about 105 ps even
       with the trunk on its share.
     - high
     - Not fixed. Delay buffers on the early leaves made the spread worse and
       were taken out (closure record).
     - The tile's tree by gated and free branch, then flat ``check_clock``.
       Open.
   * - CR-9
     - The tile's 25 ps input hold budget rests on the strip window, which is
       held only for each column's mean, and tile outputs keep a minimum delay
       of 0.
     - low
     - Not changed.
     - Flat hold at FF at every tile input and every register fed by a tile
       output. Open.
   * - CR-10
     - The tap nets were not on the wide rule; 98 um at minimum width to the
       tile pins.
     - high
     - From trial K0 the tap nets take the wide rule.
     - Slew and arrival at every tile ``clk`` pin at TT and SS, extracted.
       Open (no routed top in this pass; at the tree the pins spread 390 to
       409 ps, against the 5 ps window).
   * - CR-11
     - No trim after routing, and global-route repair sees the wide trunk at
       minimum width.
     - high
     - Not fixed.
     - ``check_clock`` at SS, TT and FF on the final database. Open. Run T's
       global route also relaxed the wide rule of two trunk nets to clear
       congestion (``GRT-0273`` on ``clk_trunk_2_net`` and
       ``clk_trunk_3_net``), so the trunk itself is not held to its rule
       through routing yet. Tops T3 and T4 (M6 without the reserve) did the
       same to the same two nets in their first route's extra rounds. Tops
       U, V and X relaxed ``clk_trunk_2_net``; X also a column branch of
       ``clk_tree_5`` (``net24761``). With a larger reserve at the strip's
       middle (top W) the router went on to relax one clock net after
       another, four in 55 minutes, so routing the clock nets first is now
       also what the signal route at the middle waits on. From c5f239c the
       28 nets of the wide rule (trunk, tree, taps, column delay cells) are
       routed first, alone, clean in four passes, their wires fixed, and
       ``scripts/check_clock_wires`` (run by make after the global route,
       detailed route, ECO and finish) fails when a later stage changes one;
       it caught the incremental global routes after repair destroying 10 of
       the 28 wires on top Z, which the stage now prevents (top Z2: PASS,
       28 unchanged). No global route relaxes a wide rule any more. The
       global-route repairs still see the clock nets without wire
       parasitics (closure record, tops Y and Z); the trim after routing
       and ``check_clock`` on a routed top are not reached. Open.
   * - CR-12
     - The top's ECO adds no delay cells and still slows clock buffers.
     - high
     - An ECO stage with design, setup and hold repair (HB delay cells) on
       extracted parasitics and an incremental route of the changed nets,
       which keeps the clock's cells on their masters, is committed but off
       (``TOP_ECO_REPAIR``): it ran through on the tile's routed database
       (setup -11.8 to +0.35 ps, hold +0.5 to +5.0 ps, 61 hold buffers, 0
       markers), and its variants stopped on the top's global-route
       database (closure record). On top Z5's routed database it stopped
       in the global router (signal 11) and, without the stage's first full
       global route, stalled 38 minutes in setup repair on the reset tree
       (``RSZ-0075``); Z5 kept the threshold-swap ECO, which slowed 2 clock
       leaf buffers (closure record). With setup repair by resizing only
       (no rebuffering) it reached -280.8 ps and +5.0 ps before routing,
       and the detailed router then stopped with ``DRT-1231`` on a scan
       enable pin without an access point (closure record).
     - Hold rounds and clock-buffer lines of the next top ECO. Open.
   * - CR-13
     - The grid change does not reach the column clock buffers, where run H's
       drop peaked.
     - medium
     - Not fixed: local straps over the tap and column buffer stacks.
     - Static IR on the next routed top. Top Z5 (top sign-off 3) read
       1.14% on VDD, within the top's 1.5%, and 2.34% on VSS at the clock
       buffer ``clkbuf_regs_2_`` (153.7, 102.6 um). Met on top Z8 (top
       sign-off 4): 1.14% on VDD and 1.25% on VSS, the worst inside the
       tiles' area (tile 5's and tile 12's detectors), with no local strap
       added.
   * - CR-14
     - M6 pairs every 5.4 um take about 62 of 437 tracks over each bank, where
       M6 is the only horizontal signal layer.
     - medium
     - Kept: the banks' own M6 straps were taken out after a trial, and M6
       runs at 5.4 um.
     - Per-layer overflow. Open: M6 overflowed 1,102 edges in run J and 746
       in trial K0, against run H's 59 at 10.8 um; the free logic beside the
       banks is the larger cause in both (closure record). Measured on trial
       L's tree database: with the grid's M6 shapes in the strip removed in a
       scratch copy, the diagnostic global route's overflow fell from 1,248
       to 839 edges, so the straps take about a third of it.
