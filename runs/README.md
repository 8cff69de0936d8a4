# Runs

Timing is at SS (0.63 V, 100 C) with 5% early and late derates and 27 ps of
setup and 8 ps of hold uncertainty. Before the clock tree, clocks are ideal
and parasitics are estimated from placement. Area is the level's die.

| Run | Commit | Stage reached | WNS (ps) | TNS (ps) | Hold (ps) | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| tile placement 1 | before 0c7292f | placed | +12.3 | 0 | +8.9 | not routed | not routed | 7,956 | `tile_place.rst` |
| tile placement 2 | before 0c7292f | placed | +11.3 | 0 | +8.4 | not routed | not routed | 7,956 | `tile_place.rst` |
| tile placement 3 | 0c7292f | placed, trial global route | +11.3 | 0 | +8.4 | 0 (trial) | not routed | 7,956 | `tile_place.rst` |
| tile route 1 | dbd89e5 (flow before) | global route, stopped on congestion | 0 (tree) | 0 | +1.7 (tree) | 10,605 | not routed | 7,956 | `tile_route.rst` |
| tile route 2 | dbd89e5 (flow before) | global route, stopped on congestion | 0 (tree) | 0 | +1.3 (tree) | 6,853 | not routed | 7,956 | `tile_route.rst` |
| tile route 3 | scratch, settings as dbd89e5 but no delay cells | detailed route, stopped at pass 6 | -42.8 (global route) | -3,063 | -0.2 | 0 | 7,675 markers | 7,956 | `tile_route.rst` |
| tile route 4 | scratch, settings as dbd89e5 | detailed route, ended at pass 3 with the session that ran it | -42.1 (global route) | -3,752 | +0.8 | 0 | 4,177 markers after pass 2 | 7,956 | `tile_route.rst` |
| tile route 5 | 6058c61 and the filler fix | routed, filled, GDS | -13.9 (RC) | -127.6 | -4.0 | 0 | 0 router markers | 7,956 | `tile_route.rst` |
| tile sign-off 2 | 4718df0 | whole sign-off run: OPEN on slack only | -13.9 | -127.6 | -13.8 (shift) | 0 | 0 (DRC deck clean) | 7,956 | `tile_signoff.rst` |
| tile route 6 | 9323c4f | routed, with the hold paths of scan_en repaired at route | -17.4 (RC) | | -5.5 | 0 | 0 router markers | 7,956 | `tile_eco.rst` |
| tile ECO 1 | 898684c | ECO: 402 swaps, 53 delay cells, new route, 15 last swaps | +5.5 (RC) | 0 | -0.1 | 0 | sign-off: 11,000 spacing and min-area markers (router patches dropped by extraction) | 7,956 | `tile_eco.rst` |
| tile ECO 2 | f40974e | ECO database written before extraction | +5.5 (RC) | 0 | -0.1 | 0 | 0 router markers | 7,956 | `tile_eco.rst` |
| tile sign-off 3 | f40974e | whole sign-off run: OPEN on slack only | +5.5 | 0 | -0.12 | 0 | DRC deck clean | 7,956 | `tile_signoff.rst` |
| tile ECO 3 | cf7540a and the rule's fix | rebuilt from global route; ECO slows one clock leaf buffer for the last hold miss | +5.5 (RC) | 0 | +1.8 | 0 | 0 router markers | 7,956 | `tile_signoff.rst` |
| tile sign-off 5 | tree of this record | whole sign-off run: SIGNOFF PASS, 26 checks | +5.5 | 0 | +1.8 | 0 | DRC deck clean | 7,956 | `tile_signoff.rst` |
| top placement S | before cba6990 | placed | -54.5 | -15,071 | not repaired | not routed | not routed | 193,424 | `top_place.rst` |
| top placement A | before cba6990 | placed | -58.2 | -66.1 | not repaired | not routed | not routed | 193,424 | `top_place.rst` |
| top placement B | before cba6990 | stopped at detailed placement (DPL-0033) | | | | | | 193,424 | `top_place.rst` |
| top placement C | cba6990 | placed | +10.3 | 0 | -6.3 | not routed | not routed | 193,424 | `top_place.rst` |
| top placement D | dbd89e5 | placed, thirteen chains | +7.7 | 0 | -6.5 | not routed | not routed | 193,424 | `top_place.rst` |
| top tree trial 1 | scratch, placement D | LVT trunk, 60 um steps, a tap a column | tile pins at 510 ps (estimate) | | | | | 193,424 | `top_route.rst` |
| top tree trial 2 | scratch, placement D | LVT trunk, 150 um steps, a tap for two columns | -45.0 after repair | -260 | +1.3 | 56,636 (trial global route) | | 193,424 | `top_route.rst` |
| top route trial | scratch, as trial 2 | global route, adjustment 0.10 | | | | 30,652 | | 193,424 | `top_route.rst` |
| top placement E | 898684c | channels blocked, strip 40 um | -4.8 | -4.8 | -5.9 | 27,492 (trial) | | 193,424 | `top_route.rst` |
| top placement F | f40974e | strip 60 um | 0.0 | 0 | -6.6 | 840 after five rounds (trial) | | 205,690 | `top_route.rst` |
| top tree F | f40974e | SLVT trunk, two taps a channel, columns balanced | -56.7 | -81.8 | +3.4 | | | 205,690 | `top_route.rst` |
| top G0 | 92ff7bb to cf7540a, constraints changed mid-run | bank keep-out; global route (trial, judged only) | -19.6 (tree), -251.0 (global route) | | -0.8 (tree) | 81 | | 205,690 | `top_route.rst` |
| top G | a8199f2 | keep-out, scan-input exception; routed in ten bounded passes, ECO (7,127 swaps), fill, GDS with the tile merged | -176.4 (flow RC and sign-off) | -8,408 (sign-off) | -24.4 (sign-off, FF) | 108 | 525 router markers | 205,690 | `top_route.rst` |
| top sign-off 1 | 0f9145e (run G) | whole sign-off run, both modes, recorded; stopped by the session before its verdict (FAIL by its items) | -176.4 | -8,408 | -24.4 (FF) | 108 | 525 router markers, deck markers at the two hot spots, 68 LVS shorts | 205,690 | `top_route.rst` |
| top H | 87f94b6 | wide M6/M7 clock trunk, grid for the tiles' mid-height, M7 to M9 at 10.8 um; routed in ten bounded passes, ECO (7,428 swaps), fill, GDS with the tile merged | -164.6 (flow RC and sign-off) | -7,428 (sign-off) | -25.9 (sign-off, FF) | 147 | 476 router markers | 205,690 | `top_route.rst` |
| top sign-off 2 | tree of this record (run H) | whole sign-off run, both modes, recorded: SIGNOFF OPEN, 22 checks passed, open on routing, IR, DRC, LVS, slack, clocks, electrical | -164.6 | -7,428 | -25.9 (FF) | 147 | 476 router markers, 58 LVS shorts | 205,690 | `top_route.rst` |
| tile rebuild 1 | 02b5910, ECO route of 7716f24 | SLVT tree cells, 25 ps input hold budget; routed, ECO (245 swaps, 36 delay cells), GDS | +1.7 (RC) | 0 | +0.2 (sign-off, FF) | 0 | DRC deck clean | 7,956 | `closure.rst` |
| tile sign-off 6 | rebuild 1 | whole sign-off run, recorded: SIGNOFF FAIL on one clock slew pin (60.6 ps at TT) | +1.7 | 0 | +0.2 (FF) | 0 | DRC deck clean | 7,956 | `closure.rst` |
| tile rebuild 2 | 1ad7416 | leaf buffer for a register on an upper tree net; routed, ECO (332 swaps, 61 delay cells), GDS | +1.8 (RC) | 0 | 0.0 (flow, FF) | 0 | 0 router markers | 7,956 | `closure.rst` |
| tile sign-off 7 | 78e9d0d (rebuild 2) | whole sign-off run, recorded: SIGNOFF PASS, 27 checks | +1.8 | 0 | +0.016 (FF) | 0 | DRC deck clean | 7,956 | `closure.rst` |
| top J | 6ffd89f | strip placement by column; tree; global route stopped as not converging | -44.4 (tree) | -1,435 (tree) | -12.2 (tree) | 2,561 (diagnostic global route of the tree database) | not routed | 205,690 | `closure.rst` |
| top trial K0 | 1e2877a without the scheduler binding | window counters free, table registers east of bank 3, tap nets wide; tree, diagnostic global route | 0.0 (tree) | 0 | +4.2 (tree) | 1,558 | not routed | 205,690 | `closure.rst` |
| top trial K | 1e2877a | scheduler bound in a 35 um centre box; tree, diagnostic global route | 0.0 (tree) | 0 | +2.4 (tree) | 38,677 | not routed | 205,690 | `closure.rst` |
| top trial L | 512eece with BUFx4 repeaters at the loads' centroid, no drop buffers | column chains; tree, diagnostic global route | -31.3 (tree) | -2,827 | +1.6 (tree) | 1,248 (253 without the 10% reserve) | not routed | 205,690 | `closure.rst` |
| top trial M | as L, BUFx6f repeaters and BUFx4 drop buffers | tree, diagnostic global route | -29.6 (tree) | -60 | +0.8 (tree) | 4,395 | not routed | 205,690 | `closure.rst` |
| top trial N | as M, free cells padded | global placement identical to M, stopped | | | | | | 205,690 | `closure.rst` |
| top trial P | as M, density 0.40 | tree, diagnostic global route | -41.4 (tree) | -1,693 | +3.3 (tree) | 5,668 | not routed | 205,690 | `closure.rst` |
| top trial Q | 512eece (entry-edge repeaters, bank spans free, density 0.40) | placement; stopped at the tree | -161.1 (placement) | -40,062 | -1.9 | | not routed | 205,690 | `closure.rst` |
| top trial R | c9bf9ee | tree; global route with repair stopped after 45 minutes (NDR relaxation) | -148.2 (tree) | -13,991 | -16.9 (tree) | not converging | not routed | 205,690 | `closure.rst` |
| top trial S | c68080d with open bank spans | tree, diagnostic global routes; the flow's global route at no reserve, its setup repair stopped after 30 minutes | -45.2 (tree), -309.5 (global route) | -149,615 (global route) | -32.6 (tree), -86.2 (global route) | 4,133 diagnostic (565 without the reserve); 139 in the flow's global route without the reserve | not routed | 205,690 | `closure.rst` |
| top trial L, global routes | scratch, trial L's tree database | four global routes at no reserve, no repair: plain, chains on M6 and M7, by resistance, both | -344.5, -333.1, -71.0, -84.6 (global route) | -127,074, -135,388, -12,622, -9,103 | -35.7, -17.5, +1.0, +1.0 (global route) | 0 in each | not routed | 205,690 | `closure.rst` |
| top T1 | 4af30c7 | committed settings to the tree; global route by resistance at no reserve; setup repair stalled in layer assignment, stopped | -11.0 (tree), -215.6 (global route) | -84,915 (global route) | +3.4 (tree), -22.2 (global route) | 193 (17 edges) | not routed | 205,690 | `closure.rst` |
| top T2 | 0a128e5 | as T1, assignment by resistance in the stage's own calls; setup repair 57 minutes without an iteration, stopped | -215.6 (global route, before repair) | -84,915 | -22.2 | 193 | not routed | 205,690 | `closure.rst` |
| top T | 5b9e947 (setup repair left to the ECO) | global route with design and hold repair; detailed route stopped after two passes | -175.1 (global route) | -39,932 | +5.2 (global route) | 11 edges | 225,338 and 179,924 markers after passes 1 and 2 | 205,690 | `closure.rst` |
| top T, reserve trials | scratch, run T's tree | global route by resistance at 5% (no repair) and at 10% (the flow's) | -249.8 and -257.7 (global route, before repair) | -123,666 and -116,429 | -29.2 and -16.3 | 855 and 1,853, at the free logic | | 205,690 | `closure.rst` |
| top T3 | scratch clone of 4ca0c09 plus M6 without the reserve (commit of this row) | run T's tree; global route by resistance, 10% reserve on M2 to M5 and M7, none on M6; design repair's incremental reroute stopped with GRT-0232 and then dropped wide rules net by net (GRT-0273) for 92 minutes, stopped | -233.5 (global route, before repair) | -105,024 | -17.0 | 185 (53 edges in the report, 50 units at bank 3) | not routed | 205,690 | `closure.rst` |
| top T4 | da01e55 | T3 with the incremental routes allowing congestion; design repair (237 buffers) and hold repair; detailed route started | -141.0 (global route) | -47,472 | -2.0 (global route) | 185 at the first route | 166,909, 118,789, 124,048 and 88,511 markers after passes 1 to 4 | 205,690 | `closure.rst` |
| top U | 1513d3f | binding spread to half density (footprint w / 0.5 sites); grid stage to global route with design and hold repair; detailed route stopped after two passes | -156.9 (global route) | -38,543 | +5.0 (global route) | 190 at the first route (35 edges in the report, at the die's middle) | 137,305 and 90,501 markers after passes 1 and 2 | 205,690 | `closure.rst` |
| top V | 07bd192 | U's tree; global route with plain layer assignment, design and hold repair; detailed route stopped in its second pass, the two passes repeated in scratch with the marker report | -218.6 (global route) | -101,836 | +5.0 (global route) | 190 at the first route (29 edges in the report, 50 units at x 330) | 109,339 and 85,847 markers after passes 1 and 2; 81% of the listed M2 to M4 markers at x 250 to 375 um | 205,690 | `closure.rst` |
| top W | scratch, a355b4f's wrapper on V's tree | V's tree; global route with the tile's 25% reserve on M2 to M4 at x 250 to 375 um in the strip's rows; stopped after 55 minutes in the router's extra rounds, four wide rules relaxed (a first trial over the die's full height wrapped zero-capacity edges, GRT-0113, and was stopped) | not reached | | | not reached | not routed | 205,690 | `closure.rst` |
| top X | a355b4f | free logic spread to density 0.40 at global placement; tree; global route with design and hold repair; detailed route stopped after six passes as not converging | -255.3 (global route) | -102,361 | -8.4 (global route) | 258 at the first route (102 edges in the report, x 275 to 375 um) | 118,473, 91,815, 97,114, 65,712, 55,432 and 51,291 markers after passes 1 to 6; 98.5% of the listed M2 to M4 markers after pass 5 at x 250 to 375 um | 205,690 | `closure.rst` |
| top Y | 0b55d71 to 287c5ad | all 770 clock nets routed first and fixed (0 markers, 223 s); global route of the other nets with the middle's 15% reserve; detailed route stopped after its first pass | -268.8 (global route, repaired) | -66,461 | +4.9 | 2,907 | 204,249 markers after pass 1 | 205,690 | `closure.rst` |
| top Z | c5f239c | only the 28 wide-rule clock nets routed first and fixed (0 markers, 117 s); leaf clock nets with the signals; incremental routes after repair destroyed 10 of the 28 wires | -405.5 (global route, repaired) | -116,127 | +3.2 | 3,068 | 197,544 after pass 1; 104,517 after pass 2 (scratch) | 205,690 | `closure.rst` |
| top Z2 | ae18614 | Z with the wide nets kept through the incremental routes (28 of 28 unchanged); scratch first passes from its first route: 4,428 / 16,325 markers at 10% / 20% of the die, against 13,898 / 51,311 from the repaired stage's guides | -329.9 (global route, repaired) | -118,358 | +5.0 | 3,068 | not routed (scratch only) | 205,690 | `closure.rst` |
| top Z3 | cdf7fad | Z2 with every net routed again after the last repair (TOP_ROUTE_FINAL_FULL); detailed route ended by the session's close during its fourth pass | -725.9 (global route, after the full route) | -226,199 | -3.9 | 3,171 | 77,369, 22,989 and 17,464 after passes 1 to 3 | 205,690 | `closure.rst` |
| top Z4 | 3926717 (Z3's flow, a comment changed) | Z3 again by make, identical to its third pass; detailed route allowed thirty passes, stopped after fourteen (17 to 30 minutes a pass on the middle's overflow), no database | -725.9 (global route) | -226,199 | -3.9 | 3,171 | 2,732 after pass 10, 1,350 after pass 14 | 205,690 | `closure.rst` |
| top Z5 | cd90f0f | Z4's global route, detailed route bounded at the router's iteration 10 (eleven passes), ECO (15,170 threshold swaps, no delay cells), fill, GDS with the tiles merged | -415.8 (flow RC, after the ECO; -604.0 before it) | -76,802 | -16.6 (flow RC, FF) | 3,171 | 2,182 router markers | 205,690 | `closure.rst` |
| top sign-off 3 | 587fa6a (top Z5, flow of cd90f0f) | whole sign-off run, both modes, recorded: SIGNOFF OPEN, 22 checks passed, open on routing, IR (VSS 2.34%), DRC, LVS (221 shorts), slack, clocks (clock slew 177.8 ps on 7 ring-domain pins), electrical (326 slew pins); port skew passes (35.5 ps at SS); check_clock flat 618.2 ps and 204.8 ps at SS | -415.8 | -76,850 | -16.6 (FF) | 3,171 | 2,182 router markers, 247 deck markers, 221 LVS shorts | 205,690 | `closure.rst` |
| top Z6 | 3827d0b (reset along the strip) | the reset's two nets along the strip through a repeater a column; placement, tree, clock route, global route, detailed route bounded at eleven passes (86 minutes), ECO (15,187 threshold swaps), fill, GDS with the tiles merged; sign-off run started | -378.3 (flow RC, after the ECO; -426.1 before it; -494.0 at global route) | -24,159 | -15.4 (flow RC, FF) | 2,844 | 1,751 router markers | 205,690 | `closure.rst` |
| tile sign-off 8 | 7f947cb (tile rebuilt from committed files on a new machine; bench on the top RTL of b40b457) | whole sign-off run, recorded: SIGNOFF PASS, 27 checks; the same ECO as rebuild 2 (332 swaps, 61 delay cells) | +1.8 | 0 | +0.016 (FF) | 0 | DRC deck clean | 7,956 | `update_resets.rst` |
| top Z7 | 3c43629 (RTL of b40b457: table update around resets, early bank reads) | placement, tree, clock route, global route; detailed route stopped in its third pass (83,069 and 26,544 markers after passes 1 and 2, 33 minutes a pass) | -699.7 (global route; -161.6 at placement, -176.9 after the tree) | -296,136 | +0.9 (global route) | 4,086 | 26,544 markers after pass 2 | 205,690 | `closure.rst` |
| top Z8 | 956ecc6 (RTL of fc872a9: Z7's and the take condition as a mask register) | placement, tree, clock route, global route (108 minutes); detailed route from the saved global route database at c40d267 (eleven passes, 4 h 13 min: 87,476, 29,138 and 21,644 markers after passes 1 to 3, 5,457 after pass 11); ECO with the SLVT cap and final stage at 83cd11d | -330.6 after the ECO (-453.3 routed; -627.4 at global route, -29.2 at placement, -48.9 after the tree) | -47,329 after the ECO (-174,359 at global route) | -14.4 after the ECO (-2.1 at global route) | 5,081 | 5,457 markers after pass 11 (5,065 at x 275 to 375 um) | 205,690 | `closure.rst` |
| top sign-off 4 | 48add73 (top Z8's final database, make top-final at 83cd11d) | whole sign-off run, both modes, recorded: SIGNOFF FAIL, 21 checks passed, failed on IR (a pending row left after both rails passed: VDD 1.14%, VSS 1.25%) and levels (tile sign-off 8 older than the RTL), open on routing, DRC, LVS (260 shorts), slack, clocks (clock slew 160.4 ps on 11 ring-domain pins), electrical (355 slew pins, 2 capacitance); port skew passes (38.9 ps at SS); 140 minutes | -330.6 | -47,280 | -14.4 (FF) | 5,081 | 5,457 router markers (5,871 rule hits), 564 deck markers, 260 LVS shorts | 205,690 | `closure.rst`, `top_signoff_z8.txt` |
| tile sign-off 9 | 48add73 (layout of tile rebuild 2, built by make from the committed files; bench on the present RTL) | whole sign-off run, recorded: SIGNOFF PASS, 27 checks, 20 minutes | +1.8 | 0 | +0.016 (FF) | 0 | DRC deck clean | 7,956 | `closure.rst` |
| top sign-off 5 | 71a00fc (top Z8's final database, as sign-off 4) | whole sign-off run, both modes, recorded: SIGNOFF OPEN, 23 checks passed (IR drop and levels now among them), open on routing, DRC, LVS, slack, clocks, electrical with sign-off 4's figures; 144 minutes | -330.6 | -47,280 | -14.4 (FF) | 5,081 | 5,457 router markers (5,871 rule hits), 564 deck markers, 260 LVS shorts | 205,690 | `closure.rst`, `top_signoff5_z8.txt` |

Hold figures at placement are with ideal clocks and before any hold repair.
The top's placement C was run stage by stage with a local copy of the scan
stitch that finds a synchronizer's second stage by its connection. That
stitch is committed from dbd89e5 on, and placement D was made by make alone.

## Layout pictures

| Picture | Database | Run |
|---|---|---|
| `top_final_z8.png` | top final (the README's picture) | top Z8, make top-final at 83cd11d; top sign-off 4 |
| `top_grt_z8.png` | top after its last global route | top Z8, 956ecc6 |
| `top_grt_z7.png` | top after its last global route | top Z7, 3c43629 |
| `top_final_z6.png` | top final | top Z6, 3827d0b |
| `top_final_z5.png` | top final | top Z5, 587fa6a; top sign-off 3 |
| `top_place_z4.png` | top after its global route | top Z4 |
| `top_route_x.png` | top after its global route | top X, 6e8ce49 |
| `top_place_p.png`, `top_place_r.png`, `top_place_s.png` | top placed | trials P, R and S |
| `top_place_j.png`, `top_place_k.png` | top placed | top run J and trial K |
| `top_route.png` | top routed and filled | top run H; top sign-off 2 |
| `top_cts.png` | top after the clock tree | top run F |
| `top_place.png` | top placed | top placement, cba6990 |
| `tile_rebuild2.png` | tile final, the signed-off layout | tile rebuild 2 |
| `tile_route.png` | tile routed | tile route stages, dbd89e5 |
| `tile_place.png` | tile placed | tile placement 3, 0c7292f |
