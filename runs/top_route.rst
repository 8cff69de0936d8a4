Top clock tree and routing
==========================

The top was taken from placement through its clock tree, routing, ECO, fill
and stream out, with the tiles as hard macros timed by the views of the
routed tile (``tile_eco.rst``). Timing is at SS for setup and FF for hold with
the 5% derates, 27 ps of setup and 8 ps of hold uncertainty.

Clock tree
----------

The trunk, the tree along the strip and the taps are placed by
``flow/clock_trunk_mlse_top.tcl``, and the tree builder works below the column
buffers only. Two trials on placement D fixed the structure. Arrivals are the
flow's estimates at SS, with clock wires on M5.

============================================  ==================  ====================
Trial                                         Tile pins           Own registers
============================================  ==================  ====================
LVT, 60 um steps, a tap at each column        506 to 527 ps       491 to 664 ps
LVT, 150 um steps, a tap for two columns      about 485 ps        518 to 686 ps
SLVT, 150 um steps, two taps a channel (F)    384 to 409 ps       487 to 651 ps
============================================  ==================  ====================

With 60 um steps each trunk stage took 45 to 63 ps, most of it the buffer's
own delay at SS, so longer steps and fewer stages came first. At 150 um the
wire takes about half of each stage. The taps for two columns drove four tile
pins with a slew of 144 ps, so each column now has its own tap. The tile's
internal insertion (194 to 242 ps in its slow view) comes on top of the tile
pin, and the column balancing adds 1 to 7 delay cells so that the top's
registers meet the tiles' registers, which put the top's own registers at 487
to 651 ps. The requirement's 595 ps of insertion is therefore missed before
derates, by the length of the path from the corner pin (about 720 um to the
farthest tap) and by the tile's own tree.

The setup repair after the tree was about sixty times slower with
reconvergence pessimism removal at this size (30 moves against 1,850 in four
minutes), so the top's clock tree stage runs its setup repair without it.

Congestion
----------

Global routing of the first placements overflowed on the horizontal layers in
a band around the strip at the die's centre.

====================================================  ==================
Trial                                                 Overflow (edges)
====================================================  ==================
strip 40 um, adjustment 0.25 (placement D)            56,636
strip 40 um, adjustment 0.10 (placement D)            30,652
strip 40 um, channels blocked (placement E)           27,492
strip 60 um, channels blocked (placement F)           840 after 5 rounds
placement F after its tree, 10 rounds, route stage    134
====================================================  ==================

About 2,200 nets cross the die's centre line in the strip, most of them the
banks' read data on its way to the stream multiplexers of every column, and
the banks block M1 to M4 where they stand. The 60 um strip carries them.

Detailed routing
----------------

The route stage's detailed route of placement F went from 56,331 markers
after its first pass to 25,648, 24,906, 5,420, 2,647, 1,607, 1,122, 908, 735,
625 and 509, at 4 to 17 minutes a pass on eight threads. It had not finished
when this record was written, so no ECO, GDS or sign-off run of the top exists
yet. After the eleventh pass, 496 of the 509 markers (shorts and end-of-line
spacing on M2 to M6) lay between x = 250 and 300 um in the strip, where the
placer packed the crossbar's cells most tightly (``top_cts.png``).

Bank pin edges (run G)
----------------------

Each bank has its 210 pins on its west edge over 28 um of height, and
placement F packed the crossbar's cells up to the bank's 2 um halo. After
the eleventh detailed-routing pass of F, 475 of the 509 markers lay between
x = 290 and 295 um, within 3 um of bank 3's west edge at x = 292.5 um, and
global routing's overflow sat in the same gcells (capacity 8, usage 9 to 10
on the horizontal layers). The floorplan now keeps a strip of 10.4 um in
front of each bank's pin edge free of cells, 6 um beyond each end of the
bank (``TOP_BANK_KEEPOUT``, ``TOP_BANK_KEEPOUT_Y``). A hard placement
blockage there stopped the placement stage::

   [WARNING DPL-0004] Placed in rows check failed (960).
   [ERROR DPL-0033] detailed placement checks failed.

because the 960 row-end tap cells beside the banks stood inside it. The
strips are therefore soft: global placement keeps cells out, while
legalization and repair may still use them. After placement 172 and 211
cells (15 and 19 um2, a few percent of the strip's area) stood in the strips
of banks 3 and 4, and the 20 um west of them were filled to 0.46 and 0.48.

Run G was made by make from floorplan to global route with the tile rebuilt
by the committed flow (its views byte-identical to those used before). A
first pass of it (G0) was made while the functional constraints changed
between its global placement and its placement, and was only used to judge
the keep-out.

============================================  ===========  ==========  ==========
State                                         Overflow     Setup (ps)  Hold (ps)
============================================  ===========  ==========  ==========
F after its tree                              134          -56.7       +3.4
F at global route (estimate)                  134          -192        not kept
G0 after its tree                             81           -19.6       -0.8
G0 at global route (estimate)                 81           -251.0      -47.0
G after its tree                              108          -25.3       +1.0
G at global route (estimate)                  108          -209.7      -26.4
============================================  ===========  ==========  ==========

Setup at global route is about 180 ps worse than after the tree. On G0's
worst path (``crossbar.banks[6].side_word[56]`` to
``crossbar.columns[1].rows[0].streams[1].word[56]``, about 380 um) the
launching clock arrived at 814 ps with global-route parasitics against 690 ps
with placement parasitics: the last trunk stage took 129 ps against 74 ps and
the tree buffer of column 5 116 ps against 67 ps, since their wires went
mostly onto M4 and M5 with detours. The data path grew by about 290 ps on the
same wires, with BUFx2 and BUFx3 repair buffers driving 25 to 40 fF. The
route stage repairs hold only; its setup repair was left off, since a full
pass took eight minutes and moved enough cells that the incremental reroute
gave up (GRT-0232). Setup at the top is therefore left to the extracted
database.

Detailed routing of run G
-------------------------

G's detailed route was first started without a bound, on
twelve threads and fell like F's: 56,220 markers after the first pass, then
25,905, 26,438, 5,433, 2,412 and 1,411 after the sixth. The report after the
sixth pass put 471 of the 1,411 markers at bank 3's west corners (x 291 to
299 um, y 150 to 155 and 180 to 194 um, where wires turn around the bank,
which blocks M1 to M4) and 670 at x 390 to 404 um, y 146 to 165 um, a dense
cell cluster east of bank 4. The keep-out in front of the pin edge therefore
did not remove the hot spots; it moved them to the bank's corners. F's late
passes had taken 4 to 13 minutes each with a few percent fewer markers a
pass, so that route was stopped, and the route stage now stops after ten
optimization passes at the top (``TOP_ROUTE_ITERATIONS``). The bounded
route, on fourteen threads, took 58 minutes:

   56,220, 25,905, 26,438, 5,433, 2,412, 1,411, 1,116, 1,017, 867, 773, 525

The 525 markers left (239 end-of-line keep-out, 134 shorts, 64 end-of-line
spacing, 57 metal spacing, 27 cut spacing; 234 on M2) lie at bank 3's
corners (244) and east of bank 4 (275). They stand in ``signoff/pending``
under routing and drc. Antenna checks found no violation (the kit's LEF has
no antenna rules).

Next ideas, not yet tried: a keep-out around all of a bank's corners on the
pin side rather than only in front of its edge, and a density limit (a soft
blockage with a maximum density) over the cluster east of bank 4, each to be
judged at the first detailed-routing passes' marker map rather than at
global route, which did not show these spots.

Run G after its ECO and stream-out
----------------------------------

The ECO stage swapped 7,127 cells one threshold flavour faster over eight
rounds (1,817 endpoints below 5 ps in the first, 223 left in the eighth) and
added no delay cells (``TOP_ECO_DELAY_CELLS`` = 0). Fill and stream-out with
the tile's GDS merged took 166 s. The flow's extraction then read -176.4 ps
setup at SS and -38.8 ps hold at FF, and the sign-off command's first whole
run of the top read the same setup figure. The stage times on fourteen
threads: global route 20 minutes, detailed route 58 minutes, ECO and
stream-out about 5 minutes. The layout picture ``top_route.png`` is of this
database; its filler cells cover the rows, so it shows the macros, the
channels and the pins.

Project checks on run G's final database and netlist:

=====================  ===========================================================
Check                  Result
=====================  ===========================================================
check_floorplan        clean, with chains, scan inputs read only by SI pins
check_vt               PASS, SLVT 14.0%, LVT 26.7%, RVT 59.3% of 49,226 cells
check_shift            PASS, 206 chains, 68,061 flops, longest 434 (739 s)
check_clock            FAIL, insertion 921.3 ps and skew 328.4 ps at SS (781.5 and
                       282.9 ps at TT, 700.0 and 254.5 ps at FF)
check_xprop            PASS, 41,929 checks, 0 misses, final netlists (424 s)
check_timing_flat      not run: the session ended first
=====================  ===========================================================

The first whole sign-off run of the top was still running when this record
was written. Of the checks that had ended, the equivalence, structure, RTL,
gate-simulation, placement, parasitics and corners checks passed on their
own items and failed only on pending rows that no longer covered a miss
(those rows were removed); bench, coverage, mutants, size and design passed.
It found setup -176.4 ps at SS on 199 of 16,775 endpoints, hold -24.4 ps at
FF on 93, 2,364 pins over the 320 ps slew limit at SS, and 156 crossings
between ``clk`` and ``ring_clk`` with no ``[[crossing]]`` entry in the top's
configuration, and its LVS trace found 68 shorts in the GDS, the router's
short markers among them; the grid check passed its own items. Its record
is not in ``signoff.csv``.

Later items of the same run, read before landing: power and macros passed
their own items; clocks found 95.7 ps of port skew at SS against 44.5 ps and
a clock slew of 70.7 ps at TT against 60 ps; the DRC deck marked spacing on
M4 to M6 and V4 to V6 at the two router hot spots; static IR drop read 4.23%
on VDD and 3.86% on VSS at tile 5 against the top's 1.5% (an estimate, since
the banks' power is only what their Liberty states).
