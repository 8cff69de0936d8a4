# Prestatyn-MLSE

Prestatyn-MLSE is the bidirectional reduced-state sequence detector of an 800G
coherent DSP. It takes twelve 8-bit PAM4 samples a cycle from the equalizer,
cuts them into overlapping windows of 48 symbols, detects each window forward
and backward in one of sixteen tiles, and sends twelve symbols a cycle, each a
2-bit decision and a 3-bit reliability, to the soft FEC decoder. It is built
for ASAP7 at 1.125 GHz in two levels: the tile `mlse_tile`, placed sixteen
times, and the top `mlse_top`, which holds the eight register-file banks of
the sample ring, the read crossbar, the egress sequencer and the
configuration ring.

![Top Z8's final database: tiles blue, banks red, placed cells green, fill, tap and decap cells left out (scripts/strip_census)](runs/top_final_z8.png)

The picture is top Z8's final database (make top-final at 83cd11d, the whole mended RTL; routed with 5,457 router markers), not a signed-off one: the free logic packs the strip between banks 3 and 4, where 93% of its router markers are. Top Z6's final database (3827d0b, the RTL before the mends, 1,751 markers) is in `runs/top_final_z6.png`. Top Z5's final database, whose whole sign-off run is recorded (top sign-off 3), is in `runs/top_final_z5.png`, and top Z4's global-route database in `runs/top_place_z4.png`. The top after run F's tree is in `runs/top_cts.png`, the signed-off tile (rebuild 2) in `runs/tile_rebuild2.png`, the routed and filled top of run H in `runs/top_route.png`, the placements of top run J and trial K in `runs/top_place_j.png` and `runs/top_place_k.png`, and those of trials P, R and S in `runs/top_place_p.png`, `runs/top_place_r.png` and `runs/top_place_s.png`.

## Status

Release 1.0 is not made: no `make signoff` has been run from a clean
checkout at a release commit, and the top is not signed off. Where things
stand:

- **Tile** `mlse_tile`: signed off. Rebuilt for the revised clock budgets
  (SLVT tree cells, a 25 ps hold budget on its inputs, a leaf buffer for
  registers on upper tree nets); its whole sign-off run, tile rebuild 2,
  ended SIGNOFF PASS with 27 checks (`runs/closure.rst`, recorded). Rebuilt
  again by make from the committed files on a new machine, with the same
  ECO, it passed its whole sign-off run again (tile sign-off 8, 27 checks,
  recorded; `runs/update_resets.rst`).
- **Top** `mlse_top`: not signed off. Its last routed and signed database is
  still run H (SIGNOFF OPEN: setup -164.6 ps at SS, hold -25.9 ps at FF,
  2,622 slew pins, 476 router markers; `runs/top_route.rst`). The revised
  flow (data-path registers bound to their columns, column chains for the
  broadcasts, the clock's 28 wide-rule nets routed first and kept, a 15%
  reserve on M2 to M4 at the strip's middle, every net routed again after
  the global route's last repair) has no routed database yet: its
  route falls as run G's did (77,369 markers after the first pass, 2,732
  after ten, 1,350 after fourteen, top Z4), its last passes taking 17 to
  30 minutes each on
  the strip's middle beside banks 3 and 4, where the global route leaves
  3,171 units of overflow, and setup at global route reads -725.9 ps
  before any setup repair. The route is now bounded at eleven passes so
  that the top reaches its ECO and sign-off with its markers listed: top
  Z5 routed with 2,182 markers, and its first extracted timing read -604.0
  ps setup at SS and -19.3 ps hold at FF, -415.8 ps and -16.6 ps after the
  ECO's threshold swaps (24.1% SLVT), worst on the synchronous reset's tree
  from `reset_release` and on the scheduler's grant chain. Its whole
  sign-off run (top sign-off 3) ended SIGNOFF OPEN with 22 checks passed:
  the port skew now passes (35.5 ps at SS against 44.5 ps), 326 slew pins
  are left (run H 2,622) and VDD's drop is 1.14%; it stays open on setup
  (-415.8 ps), routing, DRC and LVS (all at the strip's middle), VSS's drop
  (2.34%), clock slew (177.8 ps on 7 ring-domain pins) and electrical.
  Its reset tree ran 15 cells north and south of the strip; the reset's
  two nets now run along the strip through a repeater a column (3827d0b).
  Top Z6, built so, routed with 1,751 markers and read -378.3 ps setup at
  SS and -15.4 ps hold at FF after its ECO (flow figures; reset paths
  -261.6 ps against Z5's -415.8 ps); flat over both levels -379.7 ps and
  -16.5 ps, `check_clock` 610.1 ps and 196.3 ps at SS. Its whole sign-off
  run was stopped by the machine's memory limit and recorded nothing.
  Top Z7, the first with the RTL of the table update around resets and the
  early bank reads (b40b457), read -161.6 ps setup at placement on the new
  take condition, which is since kept as a mask register (fc872a9), and
  -699.7 ps at its last global route with 4,086 units of overflow (Z6
  -494.0 ps and 2,844), the early reads' logic packing the strip's middle
  further (`runs/top_grt_z7.png`). Its detailed route took 33 minutes a
  pass (26,544 markers after two) and was stopped. Top Z8, with the whole
  mended RTL (fc872a9), read -29.2 ps at placement and -48.9 ps after its
  tree, the take condition off the worst paths, but its global route overflows
  more at the strip's middle with about the same cells there: 5,081 units
  of overflow and -627.4 ps at its last global route
  (`runs/top_grt_z8.png`). Its detailed route, run again from the saved
  global route database, took 4 h 13 min for its eleven bounded passes and
  left 5,457 markers, 93% of them at x 275 to 375 um (Z6 1,751 in 86
  minutes). On its extraction it read -453.3 ps setup at SS and -17.0 ps
  hold at FF, and after the ECO's threshold swaps -330.6 ps and -14.4 ps
  (Z6 -378.3 and -15.4 ps), worst on the read scheduler's reader paths; the
  ECO now holds the SLVT share at the requirements' 25% (`flow/vt_cap.tcl`,
  125 cells back to LVT, timing unchanged). Its final database is built
  (`runs/top_final_z8.png`); its whole sign-off run had not ended at this
  record, so the signed top figures above are still Z5's
  (`runs/closure.rst`, section "Top Z8").
- **Open items**: every miss stands in `signoff/pending` and in the table
  below with its figure and cause; the review findings CR-1 to CR-14 are in
  `doc/design_review.rst`.

The closure runs, trial by trial, are in `runs/closure.rst`: the column
binding and chains (trials J to S), layer assignment by resistance, the
routing reserve (tops T to X), the clock routed first (tops Y to Z3) and
the route run on with the ECO's repair trials (top Z4)

The RTL was frozen at commit 47bdd9a (RTL, testbench, model and vectors). Two
changes since then have a failing directed case each, recorded in
`runs/update_resets.rst`: the table update around resets (fa8c179) and the
early bank reads (b40b457). A third keeps the first one's take condition as a
mask of completed tiles instead of window arithmetic, for timing (fc872a9,
the same function). The tile's RTL is unchanged. The three changes are
carried by new layout runs of the top from its RTL (tops Z7 and Z8), not by
an ECO or a metal change of a laid-out database, so no ECO script or metal
patch was written for them. Any further RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Compute clock, tile | 0.889 ns at SS | +1.8 ps worst setup at SS, +0.016 ps worst hold at FF, both modes, SIGNOFF PASS (tile rebuild 1 failed on one clock slew pin, 60.6 ps at TT; tile sign-off 5 was PASS at +5.5 and +1.8 ps) | tile rebuild 2, commit 1ad7416 (`runs/closure.rst`, `runs/signoff.csv`) |
| Compute clock, top | 0.889 ns at SS | run H whole sign-off run: -164.6 ps setup at SS (122 endpoints), -25.9 ps hold at FF (28 endpoints); flat through the tiles (`check_timing_flat`) -165.9 ps and -28.0 ps; run G -176.4 and -24.4 ps | top runs G and H (`runs/top_route.rst`); revised flow, top Z5's whole sign-off run (top sign-off 3, 587fa6a): -415.8 ps setup at SS on 492 endpoints, -16.6 ps hold at FF on 32; flat -424.0 ps and -17.7 ps; top Z6 (3827d0b, not signed): flat -379.7 ps and -16.5 ps; top Z7 (RTL of b40b457, not routed): -699.7 ps at its last global route; top Z8 (RTL of fc872a9, 956ecc6): -29.2 ps at placement, -48.9 ps after the tree, -627.4 ps at its last global route (`runs/closure.rst`) |
| Throughput | 12 symbols a cycle | 12.000 (bench `symbols_per_kcycle` 12000) | tile sign-off 8 and the bench of d125d9d |
| Latency | at most N + 40 = 88 cycles | 84 cycles (workload), 86 at most over all runs, including a pause pattern that left every later window at 89 before the early reads | bench of d125d9d (`runs/update_resets.rst`) |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% lines and branches; top 27/30 and 17/20, tile 28/30 and 17/20 | sign-off command, d125d9d (`--only`, top) and tile sign-off 8 |
| Cell count at first synthesis | tile 26,000, top 16,000 (estimates) | tile 34,845 (3,888 flops), top 40,292 with macros and synthesis buffers (5,898 flops) | `make tile-synth`, `make top-synth` (b40b457) |
| Clock insertion and skew | 595 ps and 100 ps from the corner pin to any flop | run H flat over both levels (`check_clock`, sign-off derates): 696.4 ps and 235.8 ps at SS, 501.4 ps and 168.8 ps at FF, both missed (run G 921.3 and 328.4 ps at SS); top Z5 618.2 ps and 204.8 ps at SS, 152.1 ps skew at FF, missed; top Z6 610.1 ps and 196.3 ps at SS, missed; rebuilt tile alone 220.4 ps and 65.6 ps from its pin at SS (tile of sign-off 5: 254 and 69 ps), slow view 163.0 to 209.9 ps against its 190 ps and 25 ps budget, missed | top run H; tile rebuild 2 |
| Vt mix | SLVT at most 25%, RVT at least 35% | rebuilt tile 3.2% SLVT, 85.9% RVT; top run H final 14.0% SLVT, 58.3% RVT; top Z5 final 24.1% SLVT, 50.5% RVT (`check_vt` PASS); top Z8 25.21% SLVT after its ECO's swaps (`check_vt` FAIL), 25.0% SLVT and 48.9% RVT of 58,914 cells on its final database after the ECO's SLVT cap (`flow/vt_cap.tcl`, `check_vt` PASS); block with its sixteen tiles 4.9% SLVT, 83.0% RVT of 673,586 cells (`make vt-census` on Z5 and tile rebuild 2) | `check_vt`, tile rebuild 2, top run H and top Z5 |
| Scan | twelve chains a tile, none over 450 flops | tile twelve chains of 324 (final netlist shifts); top thirteen chains of about 430 and a ring chain | `check_shift` |
| Static IR drop | 2% per rail, 0.5% of it in the tile | rebuilt tile 0.39% (VDD) and 0.39% (VSS) at 14.1 mW (tile sign-off 5: 0.33%); top run H 2.64% (VDD) and 1.92% (VSS) against its 1.5% (run G 4.23% and 3.86%); top Z5 1.14% (VDD, met) and 2.34% (VSS) | tile rebuild 2 whole run, top run H whole run, top sign-off 3 |

The run table and the run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (floorplan, clocking, budgets), interface (ports, registers, detector rules), design review, integration manual (a draft: its measured figures are marked as gaps until a release run is recorded) |
| `rtl/` | SystemVerilog, one module per file; `macros/` holds the bank's simulation model |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the `Makefile` |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | content-hash stamps, CI, the floorplan and scan check, the layout picture |
| `runs/` | table of runs and run records |

## Use

The installed `signoff` command is the project's sign-off tool, and the
project needs it: only its SIGNOFF PASS signs the design off. The flow needs
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`).

| Command | Does |
|---|---|
| `make ci` | the landing test: vectors against the model, bench, coverage and mutants of both levels, the tile through global placement with its checks, the early sign-off of both levels |
| `make tile-final`, `make top-final` | a level to its routed, filled database and GDS; each stage reruns when the content of its inputs changes |
| `make tile-views`, `make top-views` | a level's LEF and one Liberty per corner, each corner in a session of its own |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, with their hashes |
| `make signoff` | both levels to GDS, the sign-off command on each (`--record`) and the project's own checks on the final databases (`scripts/full_signoff`) |
| `signoff run signoff/mlse_top.toml` | the sign-off of a level |
| `make vt-census` | census of functional cells and cell area by threshold flavour for the tile, the top's own cells and the block with its sixteen tiles, in `build/handoff` |
| `make handoff-check` | reads the hand-off views back, each in a fresh session: the tile's LEF and Liberty at SS, TT and FF under the top's netlist, and the top's own views alone |
| `make build/LEVEL/6_4_vt.odb` | threshold recovery on the routed level, swaps towards RVT with every path kept above `VT_RECOVERY_MARGIN`; written beside the flow's database, not signed off |
| `scripts/strip_census DB PNG` | signal nets across the top's vertical centre line, and the layout picture |
| `scripts/middle_census DB XMIN XMAX` | the top's cells between two x positions (um), by hierarchy and by the flow's buffer prefixes, with their area |
| `scripts/centre_cones DB [NETS_TSV]` | the top's signal nets across its vertical centre line, each traced through combinational cells to the register groups, macros and ports of its fan-in and fan-out cones, counted by group |

The project's own checks cover what the sign-off command does not measure.
Each prints one PASS or FAIL line and was seen to fail on a broken copy of its
input.

| Script | Checks | Last result |
|---|---|---|
| `scripts/check_floorplan LEVEL DB [--chains]` | utilization, keep-outs, pin sides, macro orientation, routing layers, chain lengths, scan inputs read only by SI pins | rebuilt tile: one miss, utilization 0.673 as before; tile of sign-off 5: one miss, utilization 0.673 against the 0.65 placement density after the tree, hold and ECO cells (the tile was sized at the required 58%); top after the tree of run F clean, with chains (strip 60.2 um, strip utilization 0.229); top runs G and H final clean, with chains |
| `scripts/check_xprop [TOP TILE]` | four-state Icarus simulation of the top and all tiles at gate level: no control output unknown after reset | PASS on the final netlists of top runs G and H with the tile's, 41,929 checks, 0 misses (424 s and 460 s); PASS before on the synthesized netlists |
| `scripts/check_vt LEVEL DB` | Vt census against SLVT at most 25% and RVT at least 35% | rebuilt tile 2 PASS (SLVT 3.2%, RVT 85.9%); tile of sign-off 5 PASS (SLVT 2.3%, RVT 85.8%); top run F after the tree 8.0% SLVT, 70.1% RVT; top run G final PASS (SLVT 14.0%, RVT 59.3%); top run H final PASS (SLVT 14.0%, RVT 58.3%) |
| `scripts/check_shift LEVEL DB_OR_NETLIST [TILE]` | a pattern shifted through every scan chain | rebuilt tile PASS (twelve chains of 324, 388 shift cycles); tile of sign-off 5 PASS (twelve chains of 324, 388 shift cycles); top after the tree of run F with the final tile netlist PASS (206 chains, 68,061 flops, longest 434); top runs G and H final netlists with the tile's PASS (206 chains, 68,061 flops, longest 434, 498 shift cycles) |
| `scripts/check_clock LEVEL INSERTION SKEW NETLIST SPEF [TILE_NETLIST TILE_SPEF]` | clock insertion and skew at SS, TT and FF with derates, flat across levels | rebuilt tile 2 alone PASS, 220.4 ps and 65.6 ps at SS, 146.0 and 40.7 ps at FF; tile of sign-off 5 alone PASS, 254.0 ps and 69.0 ps from the tile pin; top run G flat FAIL, 921.3 ps and 328.4 ps at SS; top run H flat FAIL, 696.4 ps and 235.8 ps at SS, 573.3 and 193.7 ps at TT, 501.4 and 168.8 ps at FF |
| `scripts/check_timing_flat LEVEL NETLIST SPEF [TILE_NETLIST TILE_SPEF]` | setup and hold in both modes at SS, TT and FF, flat through every tile instance, one sta session each | tile of sign-off 5 PASS (setup +5.55 ps, hold +1.78 ps over 2 modes and 3 corners); top run G FAIL (setup -238.4 ps at SS on 687 endpoints, hold -25.6 ps at FF); top run H FAIL (setup -165.9 ps at SS on 372 endpoints, hold -28.0 ps at FF on 79; 45 minutes, 12.7 GB) |

check_timing_flat was seen to fail on constraints with a 700 ps clock (-202.9
ps on 1,755 endpoints of the tile) and on a truncated SPEF. check_floorplan
now leaves filler cells out of the utilization, which counted the filled
tile as full. Its check that every scan input is read only by SI pins, on
which the top's functional exception for its own scan inputs rests, was seen
to miss on a tile copy with a flop's D pin moved onto `scan_in[3]`.

check_timing_flat reads both SPEFs as full networks, the top's first, so that
a net that crosses a tile's edge carries both of its parts; read with
`-reduce`, 4,478 such drivers were left partly annotated and the script's
parser had miscounted them. It failed on a top SPEF cut after 30,000 nets.

The test command is `make ci`.
