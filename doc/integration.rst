Prestatyn-MLSE integration
==========================

Prestatyn-MLSE is delivered as one hard block, ``mlse_top``, for ASAP7 at
1.125 GHz (889 ps). The block contains sixteen instances of the hard tile
``mlse_tile``, eight register-file banks (the kit's ``fakeregfile_64x64``), the
read crossbar, the read scheduler, the egress sequencer and the configuration
ring. The chip places ``mlse_top`` only. The tile's views are delivered as well,
so that the block can be timed flat through its tiles.

This manual gives what the chip needs to place, connect, time, power and test
the block. Port functions, register fields and the detector rules are in the
Interface chapter. Release 1.0 is not made. The measured figures below come
from top Z8, the top laid out with the present RTL (make top-final at
83cd11d; its whole sign-off runs, top sign-offs 4 and 5, did not sign it
off), and
from the signed-off tile (the layout of tile rebuild 2, tile sign-off 9);
each names its run. Top Z8 is not signed off, and its figures are not the
release's.

Views
-----

The hand-off folder holds one subfolder for each level, and each subfolder
holds the views below, with a SHA-256 manifest over all of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``6_final.gds``
     - Layout, with the tile's layout merged into the top. The banks have no
       layout in the kit, so the top's GDS leaves their area empty.
   * - ``LEVEL.lef``
     - Abstract with the outline, the signal and supply pins and the
       obstructions of every layer in use.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at SS, TT and FF, each written in a session of its own
       from the extracted final database.
   * - ``6_final.v``
     - Gate-level netlist of the final database, with scan stitched.
   * - ``6_final.spef``
     - Parasitics extracted from the final database.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the functional and the shift mode.

Three Vt census files (tile, top and the whole block) and the logs of the
read-back sessions are written into the same folder after the manifest, so
the manifest does not cover them. Every read-back session reads
the views in a fresh tool session and fails on an error or on a view that does
not link. The sessions that rest on the bank's Liberty are marked as estimates
in their logs.

Corners
~~~~~~~

The slow corner is the kit's SS library at 0.63 V and 100 C, the typical
corner TT and the fast corner FF. Setup is closed at SS and hold at FF. Timing
uses 5% early and late derates, 27 ps of setup and 8 ps of hold uncertainty.
The bank has a typical Liberty model only. Its cells take 10% early and late
derates in the top's constraints, and every slow or fast figure that includes
a bank path is an estimate.

Outline
-------

The top is a rectangle with eight tiles above a 60 um strip and eight below
it. The tiles are placed as hard macros with their port edge against the
strip, R0 in the north row and MX in the south row. Tile ``t`` sits in column
``t mod 8``, in the south row for ``t`` below 8.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Size
     - Source
   * - Top die
     - 613.872 x 335.07 um
     - Two 12.1 um margins, eight tiles and seven 11.664 um channels across,
       two tiles and the 60.21 um strip up. Die area 205,690 um2 in top sign-off 4.
   * - Tile
     - 63.504 x 125.28 um
     - Core from the tile's cell area over 0.58 at 1:2, 1.08 um margins,
       snapped to 0.432 um across and 2.16 um up (7,956 um2 in tile
       sign-off 5).
   * - Tile column ``c``, west edge
     - 12.096 + 75.168 c um
     - Margin plus ``c`` tile widths and channels.
   * - Strip
     - y 137.43 to 197.64 um
     - Holds the banks, the crossbar and the control logic.
   * - Final top outline
     - 613.872 by 335.07 um (top Z8's final database; the last hand-off LEF written, top Z5's, has the same outline)
     - Must equal the top die above.

The channels between the tiles outside the strip hold no cells. Signal
routing in the top uses M2 to M7, and the supply mesh uses M8 and M9. The
abstract blocks every layer that the block uses, M1 to M9, so the chip cannot
route across the block.

Top pins
~~~~~~~~

Pins on the west and east edges are on the horizontal layers M4 and M6, and
pins on the north and south edges on the vertical layer M7. The placer chose
the position of each pin inside its region, so the exact positions are those
of the hand-off LEF.

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 44

   * - Edge
     - Region
     - Layers
     - Pins
   * - West
     - y 0 to 24.3 um (southwest corner)
     - M4, M6
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_data[31:0]``,
       ``scan_en``, ``scan_in[205:192]``, ``scan_out[205:192]``
   * - West
     - y 137.43 to 197.64 um (level with the strip)
     - M4, M6
     - ``in_valid``, ``in_ready``, ``in_data[95:0]``
   * - East
     - y 137.43 to 197.64 um (level with the strip)
     - M4, M6
     - ``out_valid``, ``out_data[59:0]``
   * - South
     - straight below each tile of the south row
     - M7
     - ``scan_in[95:0]``, ``scan_out[95:0]`` (tiles 0 to 7)
   * - North
     - straight above each tile of the north row
     - M7
     - ``scan_in[191:96]``, ``scan_out[191:96]`` (tiles 8 to 15)
   * - Whole die
     - straps over the die
     - M9
     - ``VDD``, ``VSS``

Each tile scan pin is 0.032 x 0.256 um on the M7 track grid (0.064 um pitch,
0.016 um offset), on the first free track across from the tile's own scan
pin. The block has 642 signal pins.

Tile pins
~~~~~~~~~

Every signal pin of the tile is on its south edge (the port edge), on M3 or
M5, at least 0.25 um apart. ``clk`` is on M5 at the middle of the edge. The
supply pins ``VDD`` and ``VSS`` are the tile's vertical M5 straps, 0.12 um
wide at a 5.4 um pitch, which the top joins through its M6 straps. The chip
does not connect to the tile directly.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 889 ps
     - 10 ns
     - all but the ring domain, the tiles included
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - configuration ring and its table registers, scan chain 205

The clocks are asynchronous to each other. The update request, its
acknowledge and the count report cross between them, each through a two-stage
synchronizer, and ``ring_rst_n`` also passes one on ``clk``. The table and the
update record cross as qualified data bounded to one compute period. The
handshake needs two bounds on the ratio of the clock periods. After a ring
reset the table registers take writes again five ring cycles after the
request is withdrawn, while the compute domain can still take on the
withdrawn request for three compute cycles, so three ``clk`` periods must be
shorter than five ``ring_clk`` periods. The acknowledge and the report are
held for 16 compute cycles and must be sampled by ``ring_clk``, so sixteen
``clk`` periods must exceed one ``ring_clk`` period and the synchronizer's
setup. At the rated 0.889 ns and 4 ns the two sides are 2.7 ns against 20 ns
and 14.2 ns against 4 ns. Either clock may stop outside a reset. A commit then
waits for both clocks, and frames pass the ring while ``clk`` is stopped.

The compute clock enters at ``clk`` in the southwest corner and runs through a
placed trunk of SLVT buffers on wide M6 and M7 wires to the taps of the tile
columns. The port budgets of the block's constraints count from the mean
clock arrival at the block's registers, not from the ``clk`` pin. The chip
must therefore account for the insertion below when it times the block's
ports against its own registers.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``clk`` insertion to the port registers
     - ``clk`` skew over the port registers
     - ``ring_clk`` insertion to the ring port registers
   * - SS
     - 531.2 ps mean (top sign-off 4)
     - 38.9 ps over 160 registers (top sign-off 4)
     - 333.4 ps mean over 68 registers (top sign-off 4)
   * - TT
     - 439.4 ps mean (top sign-off 4)
     - 35.2 ps over 160 registers (top sign-off 4)
     - 264.0 ps mean over 68 registers (top sign-off 4)
   * - FF
     - 391.0 ps mean (top sign-off 4)
     - 32.8 ps over 160 registers (top sign-off 4)
     - 228.4 ps mean over 68 registers (top sign-off 4)

The requirement is 595 ps of insertion and 100 ps of skew from the corner pin
to any flop. Top Z8 misses both when measured flat over both levels with the
sign-off derates: 616.3 ps and 202.7 ps at SS, 510.4 ps and 171.2 ps at TT,
450.5 ps and 152.7 ps at FF (``check_clock`` on top Z8's final netlists and
SPEFs). Its port skew, 38.9 ps at SS, is within the 44.5 ps of the port
budgets (top sign-off 4).

Port timing
-----------

Every data port is registered at the block's edge, except that ``in_ready``
and ``out_valid`` are each their port register ANDed with the synchronized
compute reset, which is launched from ``reset_release`` at the middle of the
strip. The budgets are the
requirements'. The block's constraints hold them at SS for setup and at FF
for hold, with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each
output. Input budgets are the external delay before the port, and output
budgets the external delay after it, both from the mean register clock
arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 24 24

   * - Ports
     - Clock
     - Budget
     - Setup slack, SS
     - Hold slack, FF
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 356 ps in
     - +70.1 ps (top Z8, ``make port-slacks``)
     - +45.2 ps (top Z8, ``make port-slacks``)
   * - ``in_ready``
     - ``clk``
     - 356 ps out
     - +14.9 ps (top Z8, ``make port-slacks``)
     - +45.1 ps (top Z8, ``make port-slacks``)
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 400 ps out
     - -4.7 ps (top Z8, ``make port-slacks``)
     - +59.3 ps (top Z8, ``make port-slacks``)
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 2.0 ns in
     - +1,455.8 ps (top Z8, ``make port-slacks``)
     - +37.8 ps (top Z8, ``make port-slacks``)
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2.0 ns out
     - +1,383.7 ps (top Z8, ``make port-slacks``)
     - +30.3 ps (top Z8, ``make port-slacks``)

The minimum external delay is 0 on every data port. ``rst_n`` and
``ring_rst_n`` need to reach their first synchronizer stage within one compute
period and have no hold check. The port slacks of top Z8 are the worst of
each group from ``flow/port_slacks.tcl`` (``make port-slacks``) on Z8's final
database with its extracted SPEF and the block's functional constraints, one
corner a session, at SS for setup and FF for hold. ``out_valid`` misses its
output budget by 4.7 ps at SS on the path from ``reset_release``, the
compute reset's register at the middle of the strip; its sign-off run found
the same miss (4.75 ps, the only port among its failing endpoints). At TT
and FF every port group meets its budget (``out_valid`` +69.6 ps at TT).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, brought out as M9 pins.
The top's mesh is M8 and M9 straps 1.6 um wide at a 10.8 um pitch. M6 and M7
straps join it to the tiles' M5 pins, to the banks' own M5, M6 and M7 straps
and to the M5 straps and M1 and M2 rails of the strip cells. The chip must feed both nets over the M9 pins.

The static drop allowed from the block's M9 pins to any cell is 2% of the
supply on each rail. The tile may take 0.5% of it and the top 1.5%, because
the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Level
     - Budget
     - VDD
     - VSS
   * - Tile
     - 0.5%
     - 0.39% (tile sign-off 9)
     - 0.39% (tile sign-off 9)
   * - Top
     - 1.5%
     - 1.14% (top Z8, top sign-off 4)
     - 1.25% (top Z8, top sign-off 4)

The power figure is taken with the activity of the testbench's ``workload``
run, sustained full-rate ingress, on the final netlist with extracted
parasitics. Each bank is counted at the requirements' 4 mW on top of its own
view.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Value
     - Run
   * - Tile, each instance
     - 14.12 mW
     - tile sign-off 9
   * - Block, total
     - 307.2 mW at TT, 270.5 mW of it in the banks
     - top Z8, top sign-off 4
   * - Block, leakage
     - 1.37 mW at TT; SS not measured, and no Vt recovery stage has run on a top
     - top Z8, top sign-off 4

Resets
------

Each domain has its own active-low reset port. Assertion may be asynchronous
to the domain's clock. Each port passes a two-stage synchronizer in its own
domain, and the domain then runs on a synchronous reset, because the kit's
scan flops have no reset pin.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Clock
     - Effect
   * - ``rst_n``
     - ``clk``
     - Drops every window in flight and restarts window and sample numbering.
       ``in_ready`` and ``out_valid`` are low while it acts. The active table
       is kept, and a pending commit is taken after the reset.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Drops every frame in the block and clears the pending bit.
       ``ring_out_valid`` is low while it acts. The table registers and the
       compute domain are not affected.

A reset acts from the second rising edge of the domain's clock at which the
port is sampled low (A2) to the second at which it is sampled high again
(R2). The port must therefore stay low for at least two rising edges of its
clock, and high for at least two rising edges before it is asserted again. A
shorter release may end the reset for one cycle, and a shorter pulse may be
ignored. The clock must run during the reset. The chip can assert and release
the two resets in any order, because each domain's rules hold on their own.
The one exception is ``UPDATE_COUNT``, which a compute reset clears only when
``ring_rst_n`` is still low as the compute reset ends. At power-up the
sequence below brings the block into operation.

#. Start ``clk`` and ``ring_clk`` with both resets low, and hold them low for
   at least two edges of each clock.
#. Release ``rst_n``, and ``ring_rst_n`` with it or after it.
#. Write the reference table into ``REF_PAIR[0]`` to ``REF_PAIR[7]`` over the
   ring, because the table registers have no reset.
#. Write 1 to ``UPDATE`` bit 0 and read ``UPDATE`` until bit 0 reads 0.
   ``UPDATE_COUNT`` then reads 1.
#. Start ingress. ``in_ready`` may be high from the first cycle after the
   compute reset.

``scan_en`` must be held low in functional operation.

Configuration ring
------------------

The ring passes 32-bit frames from block to block on ``ring_clk``, with a hop
count that addresses the block. A frame takes two ``ring_clk`` cycles through
the block, and a response frame is forwarded unchanged. ``BLOCK_ID`` (address
0x0B) reads 0x4D4C and can be used to check the block's place in the ring.

A table update is written into the eight ``REF_PAIR`` registers and committed
through ``UPDATE``. While the commit is pending, writes to ``REF_PAIR`` are
not taken. The compute domain applies the new table from window
``UPDATE_WINDOW`` on, so no window in flight changes its table.
``UPDATE_COUNT`` tells the controller whether a commit near a ring reset was
taken. The frame format, the registers and the exact rules of an update are
given in the Interface chapter, sections Configuration ring and Configuration
update.

Scan
----

Every compute register but the reset synchronizers is a scan flop. The block
has 206 chains, each with its own ``scan_in`` and ``scan_out`` pin, and one
shift enable, ``scan_en``, which is not registered. Both clocks shift at
10 ns. ``scan_in`` is read only while ``scan_en`` is high, and ``scan_out`` is
defined only then.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Chains
     - Registers
     - Shift clock
     - Length
   * - 0 to 191
     - chain ``c`` of tile ``t`` is chain ``12t + c``
     - ``clk``
     - 324 flops each (192 chains of 324 in top Z8's final netlists, ``check_shift``)
   * - 192 to 204
     - the top's own compute registers
     - ``clk``
     - 436 to 438 flops (top Z8's final netlist, ``check_shift``)
   * - 205
     - the ring domain
     - ``ring_clk``
     - 227 flops (top Z8's final netlist, ``check_shift``)

No chain may be longer than 450 flops. Top Z8's final netlists shifted 206
chains with 68,116 flops, the longest 438, in 502 shift cycles
(``check_shift`` on top Z8). The scan ports of the tiles are on the north and south edges
beside their tiles, and those of the top's own chains at the southwest
corner.

Threshold voltages
------------------

The block uses the kit's RVT, LVT and SLVT cells. The release mix requires
SLVT on at most 25% and RVT on at least 35% of the functional cells, counted
without fill, tap and decap cells and without macros. The whole-block census
counts each of the sixteen tiles in with the top's own cells. The Vt recovery
stage after the ECO moves LVT and SLVT cells back towards RVT on the same
footprint wherever every path keeps its setup and hold margin at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
   * - Tile
     - 38,616 (tile rebuild 2)
     - 33,169 (85.9%), 87.6% of area
     - 4,230 (11.0%), 7.2% of area
     - 1,217 (3.2%), 5.2% of area
   * - Top, own cells
     - 58,914 (top Z8)
     - 28,799 (48.9%), 51.3% of area
     - 15,387 (26.1%), 22.8% of area
     - 14,728 (25.0%), 26.0% of area
   * - Block
     - 676,770 (16 tiles of rebuild 2 and top Z8)
     - 559,503 (82.7%), 84.3% of area
     - 83,067 (12.3%), 8.7% of area
     - 34,200 (5.1%), 7.1% of area

The table is ``scripts/vt_census``, the census of ``make vt-census``, on the
final databases of tile rebuild 2 and top Z8; no Vt recovery stage has run
on either. The top's ECO ends by moving its least critical SLVT cells to LVT
until SLVT is at most 25% (``flow/vt_cap.tcl``). The tile alone, the top
alone and the block are inside the release mix; top Z8 misses its timing
targets, so the mix is not yet the release's.

Limits of the hand-off
----------------------

The items below were not checked, or were checked with a model that limits
what the figure means.

* The bank is the kit's ``fakeregfile_64x64``, a register-file model with a
  typical Liberty and an abstract but no layout. Its slow and fast timing are
  the typical arcs with the SDC's 10% derates, and DRC and LVS do not see
  inside it. A real macro with views at every corner must take its place
  before tape-out, and the block must then be timed again.
* Only static IR drop is analysed. Current density is not judged by the IR
  analysis, so electromigration of the supply and signal wires is not
  checked.
* The kit's LEF has no antenna rules, so the antenna check found nothing to
  check against.
* The clock insertion and skew requirement (595 ps and 100 ps) is missed by
  top Z8: 616.3 ps and 202.7 ps at SS, flat over both levels (``check_clock``
  on top Z8's final databases).
* Top Z8's sign-off run (top sign-off 5) passed 23 checks and is open on
  routing, DRC and LVS (5,457 router markers, 564 deck markers and 260
  shorts at the strip's middle), slack (setup -330.6 ps at SS, hold -14.4 ps
  at FF), clocks (clock slew in the ring domain) and electrical (355 slew
  pins); the block is not signed off.
* The top's Liberty views are written by ``flow/views.tcl`` with ideal
  clocks (the top's SDC propagates them only for the flow's stages after the
  tree), so their arcs carry no clock insertion, and the chip adds the
  insertion of the table in Clocks, as that section says. A probe on top
  Z8's final database at SS (``flow/views.tcl``, and a scratch copy that
  propagates the clocks before the SDC) gave ``in_data[47]`` a setup arc of
  +286.6 ps and ``clk`` to ``out_valid`` 438.2 ps, against -205.8 ps and
  987.1 ps with the clocks propagated: the views differ by the 492 to 549 ps
  of insertion to these registers. The skew among the port registers (38.9
  ps at SS) is not in the views.
* The top's own Liberty views are written from its functional SDC, which
  sets a ``BUFx2_ASAP7_75t_R`` driving cell on every input, ``clk`` among
  them; the timing-model writer counts that driver into the arcs it writes
  (OpenROAD's ``write_timing_model``), so the top's views carry that
  buffer's delay on each arc from an input, which the block itself does not
  have; the size of the error was not measured on this block.
  The tile's views are written without it (its SDC leaves the driving cell
  out when the views are written). The top's SDC is read by every stage of
  the top, so the same guard there means a rebuild of the top; until then
  the top's Liberty views are estimates by that margin.
