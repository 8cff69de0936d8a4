Prestatyn-MLSE specification
============================

Prestatyn-MLSE detects PAM4 symbols from equalized samples with a
bidirectional reduced-state sequence detector. Twelve samples enter per cycle
and are written into a ring of eight SRAM banks. The stream is cut into
windows of N = 48 symbols with eight overlap samples on each side, and each
window is read from the banks forward and time-reversed at once into one of
sixteen identical tiles. A tile runs a forward and a backward engine over the
window, fuses their decisions symbol by symbol and returns the 48 central
symbols. The top returns the windows in stream order at twelve symbols per
cycle. Ports, registers and the exact detector rules are given in the
interface chapter.

The RTL was frozen at commit 47bdd9a and changed at fa8c179 and b40b457, each
change with a failing directed case, and once more for the timing of the
table take. A later change to the RTL needs a reason
from a report, a review or a failing test, given in its commit.

Levels
------

=========  =============  ==========================  =========
Level      Module         Sign-off configuration      Instances
=========  =============  ==========================  =========
Tile       ``mlse_tile``  ``signoff/mlse_tile.toml``  16
Top        ``mlse_top``   ``signoff/mlse_top.toml``   1
=========  =============  ==========================  =========

The tile is hardened once and placed sixteen times. The top holds the banks,
the read crossbar, the configuration ring and all control.

Clocks and modes
----------------

========  ============  ================  =================  ============================================
Clock     Port          ``func`` period   ``shift`` period   Registers
========  ============  ================  =================  ============================================
Compute   ``clk``       0.889 ns          10 ns              all but the ring domain
Ring      ``ring_clk``  4.0 ns            10 ns              configuration ring and its table registers
========  ============  ================  =================  ============================================

The clocks are asynchronous. Uncertainty is 27 ps for setup and 8 ps for hold.
The slow corner is the kit's SS library at 0.63 V and 100 C, the fast corner
FF and the typical corner TT. In ``func`` the constraints hold ``scan_en`` at
0. In ``shift`` it is free, with an input delay on both clocks, so that its
tree is timed and every clock gate is open through its test enable.

Three single bits cross between the domains, the update request, its
acknowledge and the count report, each through a two-stage synchronizer, and
``ring_rst_n`` passes a second synchronizer on ``clk``, so that the compute
domain can tell a compute reset that ends inside a ring reset. The 128-bit
table and the 24-bit update record are held stable under that handshake and
cross as qualified data. Their paths are bounded by a maximum delay of one
compute period in the constraints.

Each reset passes a two-stage synchronizer in its own domain and is used
synchronously behind it, because the kit's scan flops have no reset pin. The
compute reset goes from its synchronizer to the strip logic and to the input
register of every tile through a buffer tree, with no column register in
between. With a column register the tiles left a short reset one cycle after
the strip did, and results of dropped windows could reach the egress
sequencer after its own reset had ended.

Data flow
---------

Sample ``s`` lies in word ``w = s div 8``, and word ``w`` is stored in bank
``w mod 8`` at address ``(w div 8) mod 64``. The ring holds 512 words, or 4,096
samples. A beat carries 1.5 words and consecutive words go to different banks,
so every beat writes at most two banks.

Window ``k`` is read as words ``6k`` to ``6k + 7``. When the beat that completes
it is accepted at edge ``X``, its last word is written at ``X + 3``. The reverse
read of word ``7 - j`` is due at ``X + 4 + 8j``, one cycle after the write of the
last word, and the forward read of word ``j`` at ``X + 2 + 8j``. At full rate
window ``k`` then starts at slot ``k + c`` of four cycles. Two forward reads
meet in one cycle only for windows ``2m`` apart at steps ``j`` and ``j + m``, and
their banks differ by ``3m mod 8``, which is never 0 for ``m`` from 1 to 7.
Reverse reads behave alike, and forward and reverse reads never share a
cycle. Eight banks therefore serve the 32 streams with no conflict at full
rate.

After an ingress pause, later windows slip against this grid and two reads
can meet on one bank. Each bank then serves the older window first. Both
engines of the tile stall together when either stream lacks a sample. A
reader with a free credit therefore also asks for its next word before the
word is due, except the first word of a window, and a bank serves such an
early read only in a cycle in which no due read and no first forward read
wants it. The grid above is unchanged, and a due read that loses its bank
later finds its word already in the forward buffer of three words or the
reverse buffer of two. This matters because the egress sequencer grants
results in window order, four cycles apart, so a window that is late when
ingress returns to full rate passes its delay to every later window. Order
and every symbol value hold in every case.

Tile
----

Each engine is a four-state trellis on the previous symbol. Branch metrics are
registered one stage ahead of the add-compare-select, which closes in one
cycle and holds only the path-metric registers, the adders, the modulo
comparators and the select. The decisions are registered and replicated,
because they steer all 960 survivor bits of the engine, and the register
exchange runs one cycle behind the add-compare-select. Every stage has its
own valid bit and clock gate, with the reset ORed into the enable, so that a
window's last steps drain without waiting for the next window.

Each engine copies the tile's table register at the first step of a window,
and the tile loads that register only with the first forward word of a window
whose number is at least the update's window. A configuration update therefore
never changes a window in flight, and both engines of one window always use
one table.

Latency
-------

Cycles are counted from the edge that accepts the window's last beat.

==========================================================  ======
Stage                                                       Cycles
==========================================================  ======
Port register, word packing, bank write register and write  3
Bank read, bank-side register, stream register              3
Tile input register, sample select, branch metrics          3
Engine steps                                                64
Exchange lag, fusion, grant and four result beats           7
Column merge, egress register and ``out_`` port register    3
Total                                                       83
==========================================================  ======

The requirement is N + 40 = 88 cycles. The figure above is the planned count.
The measured figure is the workload's ``latency_cycles``, which the top's
limits hold.

Floorplan
---------

The block is a rectangle of about 2:1. A strip 60 um high runs east to west
through the middle, with eight tiles above it and eight below. Tiles are 1:2
(width to height) and are placed as hard macros with their port edge against
the strip, R0 in the north row and MX in the south row. Tile ``t`` sits in
column ``t mod 8``, in the south row for ``t`` below 8.

=======================  ===============  ================  ==========================================================
Item                     First value      Built             Derivation
=======================  ===============  ================  ==========================================================
Tile                     52 x 104 um      63.5 x 125.3 um   tile cell area after scan over 0.58, at 1:2, snapped to rows
Channel between tiles    12 um            11.7 um           at most 12 um, on the 0.432 um column grid
Margins                  12 um            12.1 um           clock trunk, ring and test routing
Strip                    40 um            60.2 um           banks, crossbar and control, and their horizontal wiring
Die                      524 x 272 um     613.9 x 335.1 um  8 tiles and 7 channels wide, 2 tiles and the strip high
=======================  ===============  ================  ==========================================================

The strip was first 40 um high. Global routing of the placed top then
overflowed on the horizontal layers, most on M6 and M4, in a band from 45 um
below the strip to 30 um above it around the die's centre, where about 2,200
nets cross the centre line. The strip and the M6 tracks over the tiles, which
the M6 straps thin out, do not hold that many. Lowering the global-route
adjustment from 0.25 to 0.10 halved the overflow (56,636 to 30,652 edges), and
keeping cells out of the channels beside the tiles took it only to 27,492, so
the strip was raised to 60 um. The channels
outside the strip are placement blockages.

One bank sits in the strip at the east end of each column, pins facing west.
The strip's cells are placed by where their data come from or go to, found
by hierarchy name, and held there through global placement:

=====================  ================================================================  ==========================
Group                  Registers                                                         Place
=====================  ================================================================  ==========================
Column ``c``           the four stream multiplexers' registers and clock gates, the      in front of tiles ``c``
                       tiles' valid and window registers, the column merge register      and ``c + 8``
Bank ``b``             the bank-side read registers and the write data, address and      west of bank ``b``'s
                       enable registers                                                  keep-out
West end               ingress port registers and word packing                           west margin
East end               egress register and ``out_`` port registers                       east margin
Centre                 the table registers (``cfg_ref``) that every tile reads           middle 60 um of the strip
=====================  ================================================================  ==========================

Every combinational cell whose loads all lie in one column's or bank's group
goes with that group, so that each stream multiplexer's AND-OR tree sits in
its own column and only the 512-bit bank broadcast, the read addresses and
the shared control run along the strip. The read scheduler, the bank read
address registers and the egress sequencer are left to timing-driven
placement, which keeps them together at the strip's centre, and the second
stage of the ``rst_n`` synchronizer is fixed at the middle of the strip. The
ring domain goes to the southwest corner by its pins. Without the binding,
2,219 signal nets crossed the die's vertical centre line after global
placement, and 1,716 with it (top run J).

The banks block M1 to M4, so horizontal wiring passes a bank on M6 only. The
ingress pins are on the west edge level with the strip and the egress pins on
the east edge. ``clk``, ``rst_n``, the ring pins, ``scan_en`` and the top's own
scan pins are at the southwest corner, and the scan pins of each tile are on
the die edge beside that tile.

Clock tree
----------

The compute clock enters at the southwest corner. Four placed SLVT buffers
(BUFx24) carry it north in the west margin to the strip and east along the
strip's lower half to the channel at the die's centre, about 150 um apart.
From there a balanced tree along the strip's centre line feeds one buffer in
each of channels 1 and 5, and these feed the taps in channels 0, 2, 4 and 6,
two in each channel for the columns on either side. Each tap drives the
``clk`` pins of its column's two tiles and one column buffer at the column's
centre. The tree builder works below the column buffers only, behind the clock
gates and on ``ring_clk``, with gated and free branches at equal depth.

The top's registers must be clocked with the tiles' registers, not with the
tile pins. Delay cells are therefore added in front of each column buffer
until the mean arrival at the column's own registers reaches the arrival at
its tile pins plus the tile's mean internal insertion, which the tile's slow
view gives as 152 to 199 ps.

The trunk was planned with LVT buffers. With them the tile pins were reached
about 55 ps later, so SLVT is used for its 18 cells, and the tile's tree and
the trees below the column buffers use SLVT buffers and clock gates.

======================================================  =========================
Budget at SS, before derates                            Value
======================================================  =========================
Corner pin to every tile ``clk`` pin                    at most 330 ps, the 16
                                                        pins within 5 ps
Tile ``clk`` pin to its registers                       at most 190 ps, spread at
                                                        most 25 ps
Strip registers against the tile registers' mean        within 10 ps
======================================================  =========================

With the 5% derates, late on one branch and early on the other, the skew is
about the nominal spread plus a tenth of the insertion. At 520 ps of
insertion and a spread of 40 ps (25 ps in the tile, 10 ps between strip and
tile, 5 ps between tile pins), the derated figures are about 546 ps and 90 ps,
against the requirements' 595 ps and 100 ps. The 330 ps share to the farthest
tile pin, about 760 um through six stages, needs about 55 ps a stage on the
wide rule. The tile's slow view gives 152 to 199 ps from its pin, which misses
its share by 9 ps and its spread by 22 ps, and the measured top figures are in
the README.

Power grid
----------

Tiles carry their grid up to M5 and expose it there as pins. The top carries
power on M8 and M9 and joins the tiles and banks through M6 and M7 straps. The
2% static drop per rail is shared out as 0.5% to the tile and 1.5% to the top,
since the drops of the two levels add. Each bank is counted at the
requirements' 4 mW on top of its own view.

=========  ============================  =========================================
Layer      Pitch                         Purpose
=========  ============================  =========================================
M1, M2     every row                     cell rails
M5         5.4 um                        strip cells, and 2.16 um over each bank
M6         5.4 um, and a pair at each    strip and tile current; over a bank, M6
           tile row's mid-height         is the only horizontal signal layer, so
                                         the banks get no M6 straps of their own
M7         10.8 um, 2.7 um over banks    bank current to the mesh
M8, M9     10.8 um                       mesh and pins
=========  ============================  =========================================

Scan
----

Every compute register but the reset synchronizers is a scan flop. Each tile
has twelve chains of at most 450 flops, each with its own pair of top ports
(192 tile chains). The top's own compute registers form thirteen chains and
the ring-domain registers one chain on ``ring_clk``. The top's 5,857 flops
less its ring domain and synchronizers leave about 5,600 compute scan flops,
which twelve chains would split into 468 to 470 a chain, so a thirteenth chain
keeps every chain near 431, under the 450 limit.

Threshold voltages
------------------

Synthesis maps to RVT first, with LVT and SLVT for timing repair and LVT for
the clock trees. Each level first closes with SLVT at most 25% of its cells,
then reaches the release mix of SLVT at most 25% and RVT at least 35% with
every timing target met.

Size
----

Cells and flops are counted at the first synthesis of each level, mapped to
the kit's RVT cells before scan insertion and placement.

=====================  ================  ===========  =============  ===========
Unit                   Planned cells     Cells        Planned flops  Flops
=====================  ================  ===========  =============  ===========
Tile                   26,000            34,845       3,700          3,888
Top, own logic         22,000 (16,000)   38,972       4,640          5,857
=====================  ================  ===========  =============  ===========

The requirements' estimate for the top is in parentheses. The top's count
includes its 24 macro instances and about 4,000 buffers that synthesis adds
and the floorplan removes, so its own logic is about 34,600 cells. Both levels are
larger than planned. In the tile the add-compare-select, the survivor and
reliability exchange and the replicated decisions take about 9,000 cells more
than estimated for the same flop count. In the top the read crossbar holds
3,012 flops (a 64-bit register for each of the 32 streams and for each bank's
read data), the read scheduler 887 and the egress sequencer 572. N stays 48,
and the planned size is corrected to 35,000 cells for the tile and 39,000
cells for the top's own logic. The tile outline and the die size under
Floorplan follow from these counts. Both counts lie within the sign-off size
limits, which allow 1.5 times the limits' planned 32,000 cells for the top and
52,000 for the tile.
