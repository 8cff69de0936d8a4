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

The picture is top Z8's final database (make top-final at 83cd11d, the whole mended RTL; top sign-off 4), in which the free logic packs the strip between banks 3 and 4, where nearly all of its routing markers are. The layout pictures of the earlier runs are in `runs/` and named in `runs/README.md`.

## Status

Release 1.0 is not made: no `make signoff` has been run from a clean
checkout at a release commit, and the top is not signed off.

- **Tile** `mlse_tile`: signed off on its layout of tile rebuild 2, rebuilt
  by make from the committed files (same ECO: 332 threshold swaps, 61 delay
  cells). Its whole sign-off run on the present RTL (tile sign-off 9,
  recorded, with the top's mended RTL as its bench) ended SIGNOFF PASS with
  27 checks: setup +1.8 ps at SS, hold +0.016 ps at FF, 14.12 mW, IR drop
  0.39%, mutants 28 of 30 and 18 of 20 (`runs/closure.rst`).
- **Top** `mlse_top`: not signed off. Its layout is top Z8: the whole
  mended RTL (fc872a9) on the revised flow (data-path registers bound to
  their columns, column chains for the broadcasts and the reset, the clock's
  28 wide nets routed first and kept, a 15% reserve on M2 to M4 at the
  strip's middle, the detailed route bounded at eleven passes, an ECO of
  threshold swaps held to 25% SLVT by `flow/vt_cap.tcl`). Its whole sign-off
  run (top sign-off 5, 144 minutes, recorded) ended SIGNOFF OPEN with 23
  checks passed, among them the bench, coverage, mutants, gate simulation,
  crossings, grid, placement, power (307.2 mW at TT), IR drop on both rails
  (VDD 1.14%, VSS 1.25% against 1.5%), port skew (38.9 ps at SS against
  44.5 ps) and levels (tile sign-off 9). The run before it on the same
  database (top sign-off 4) had the same figures and failed only on two
  stale records, since mended. It is open on:
  - routing, DRC and LVS: 5,457 router markers (the sign-off counts 5,871
    rule hits), 564 deck markers and 260 shorts, nearly all at x 275 to 375
    um, the strip's middle between banks 3 and 4, where the global route
    leaves 5,081 units of overflow. What limits it: the 2,313 signal nets
    across the centre line, the read scheduler's and crossbar's traffic
    between the strip's halves, against the middle's horizontal tracks;
  - slack: setup -330.6 ps at SS on 401 of 16,888 endpoints (TNS 47.3 ns),
    worst on the read scheduler's arbitration across the middle, and hold
    -14.4 ps at FF on 55 endpoints; the ECO swaps thresholds only, and 402
    endpoints have no faster flavour left;
  - clocks: clock slew 160.4 ps at TT against 60 ps on 11 ring-domain pins,
    one leaf net across 152 um of the strip;
  - electrical: 355 pins over the 320 ps slew limit at SS (worst 1.04 ns at
    the middle) and 2 over their capacitance limit.
  Flat over both levels (`check_clock`, sign-off derates) the clock
  reaches Z8's registers in 413.6 to 616.3 ps at SS, so insertion and skew
  miss their 595 ps and 100 ps (skew 202.7 ps at SS, 152.7 ps at FF).
- **Open items**: every miss stands in `signoff/pending` and in the table
  below with its best figure and what limits it; the review findings CR-1
  to CR-14 are in `doc/design_review.rst`. The top's Liberty views are
  written with ideal clocks and carry no clock insertion, which the chip
  adds from the integration manual's table (a probe on Z8 at SS: 492 to 549
  ps on the port arcs; integration manual, Limits of the hand-off). The earlier layouts of the top (runs G and H on the first flow, whose run H is the best routed figure on
  the RTL before the mends: 476 router markers and -164.6 ps setup at SS;
  tops T to Z6 on the revised flow) are recorded in `runs/top_route.rst` and
  `runs/closure.rst`.

The RTL was frozen at commit 47bdd9a (RTL, testbench, model and vectors).
The changes since then each have a failing directed case, recorded in
`runs/update_resets.rst`: the table update around resets (fa8c179), the
early bank reads (b40b457), and the take condition kept as a mask of
completed tiles, for timing (fc872a9, the same function). The tile's RTL is
unchanged. These changes are carried by a new layout run of the top from
its RTL (top Z8), not by an ECO or a metal change of a laid-out database, so
no ECO script or metal patch was written for them. Any further RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Compute clock, tile | 0.889 ns at SS | +1.8 ps worst setup at SS, +0.016 ps worst hold at FF, both modes, SIGNOFF PASS | tile sign-off 9 on the present RTL (`runs/closure.rst`, `runs/signoff.csv`); layout of tile rebuild 2 |
| Compute clock, top | 0.889 ns at SS | top Z8's whole sign-off run: -330.6 ps setup at SS on 401 of 16,888 endpoints (TNS 47.3 ns), -134.6 ps at TT, -33.5 ps at FF; -14.4 ps hold at FF on 55 endpoints; missed (`signoff/pending`). Best before the mends: run H, -164.6 ps and -25.9 ps (`runs/top_route.rst`) | top sign-offs 4 and 5, 48add73 and 71a00fc (`runs/closure.rst`, `runs/signoff.csv`) |
| Throughput | 12 symbols a cycle | 12.000 (bench `symbols_per_kcycle` 12000) | top sign-off 4 and tile sign-off 9 |
| Latency | at most N + 40 = 88 cycles | 84 cycles (workload), at most 86 over all runs of the bench, the pause patterns included | bench of d125d9d (`runs/update_resets.rst`) |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% of the top's lines (562) and branches (190); mutants top 27/30 and 17/20, tile 28/30 and 18/20 | top sign-off 4 (48add73) and tile sign-off 9 |
| Cell count at first synthesis | tile 26,000, top 16,000 (estimates) | tile 34,845 (3,888 flops); top 40,501 with macros and synthesis buffers (5,914 flops), 36,363 without buffers and ties (the sign-off's size check, at most 48,000) | `make tile-synth`, `make top-synth` (fc872a9), top sign-off 4 |
| Clock insertion and skew | 595 ps and 100 ps from the corner pin to any flop | top Z8 flat over both levels (`check_clock`, sign-off derates): 616.3 ps and 202.7 ps at SS, 510.4 ps and 171.2 ps at TT, 450.5 ps and 152.7 ps at FF, missed; best: top Z6 610.1 ps and 196.3 ps at SS (the RTL before the mends); tile alone 220.4 ps and 65.6 ps from its pin at SS | `check_clock` on top Z8's final netlist and SPEF with the tile's; tile rebuild 2 |
| Vt mix | SLVT at most 25%, RVT at least 35% | tile 3.2% SLVT, 85.9% RVT; top Z8 25.0% SLVT, 26.1% LVT, 48.9% RVT of 58,914 cells after the ECO's SLVT cap (`flow/vt_cap.tcl`; 25.21% after the swaps alone); block with its sixteen tiles 5.1% SLVT, 82.7% RVT of 676,770 cells (`scripts/vt_census`, the census of `make vt-census`, on top Z8 and tile rebuild 2) | `check_vt` PASS on tile rebuild 2 and top Z8's final database |
| Scan | twelve chains a tile, none over 450 flops | tile twelve chains of 324; top thirteen chains of 436 to 438 flops and a ring chain of 227 (206 chains, 68,116 flops, shifted on top Z8's final netlists) | `check_shift` on top Z8 with the tile's final netlist |
| Static IR drop | 2% per rail, 0.5% of it in the tile | tile 0.39% (VDD) and 0.39% (VSS) at 14.1 mW; top Z8 1.14% (VDD) and 1.25% (VSS) against the top's 1.5%, met (top Z5 2.34% on VSS, run H 2.64% on VDD) | tile rebuild 2, top sign-off 4 |

The run table and the run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (floorplan, clocking, budgets), interface (ports, registers, detector rules), design review, integration manual (a draft: each measured figure names its run, and none is a release run's) |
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
| `make port-slacks` | worst setup and hold slack of each group of the top's data ports at SS, TT and FF on its final database and SPEF (`flow/port_slacks.tcl`), in `build/mlse_top/reports` |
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
| `scripts/check_floorplan LEVEL DB [--chains]` | utilization, keep-outs, pin sides, macro orientation, routing layers, chain lengths, scan inputs read only by SI pins | top Z8 final clean, with chains; tile rebuild 2: one miss, utilization 0.673 against the 0.65 placement density after the tree, hold and ECO cells (the tile was sized at the required 58%) |
| `scripts/check_xprop [TOP TILE]` | four-state Icarus simulation of the top and all tiles at gate level: no control output unknown after reset | PASS on top Z8's final netlist with the tile's, 41,929 checks, 0 misses |
| `scripts/check_vt LEVEL DB` | Vt census against SLVT at most 25% and RVT at least 35% | top Z8 final PASS (SLVT 25.0%, RVT 48.9%; FAIL at 25.21% before the ECO's SLVT cap); tile rebuild 2 PASS (SLVT 3.2%, RVT 85.9%) |
| `scripts/check_shift LEVEL DB_OR_NETLIST [TILE]` | a pattern shifted through every scan chain | top Z8 final netlist with the tile's PASS (206 chains, 68,116 flops, longest 438, 502 shift cycles); tile rebuild 2 PASS (twelve chains of 324, 388 shift cycles) |
| `scripts/check_clock LEVEL INSERTION SKEW NETLIST SPEF [TILE_NETLIST TILE_SPEF]` | clock insertion and skew at SS, TT and FF with derates, flat across levels | top Z8 flat FAIL, 616.3 ps and 202.7 ps at SS, 510.4 and 171.2 ps at TT, 450.5 and 152.7 ps at FF; tile rebuild 2 alone PASS, 220.4 ps and 65.6 ps at SS, 146.0 and 40.7 ps at FF |
| `scripts/check_timing_flat LEVEL NETLIST SPEF [TILE_NETLIST TILE_SPEF]` | setup and hold in both modes at SS, TT and FF, flat through every tile instance, one sta session each | top Z8: not run (stopped at its start to leave the machine's memory to top sign-off 5); top Z6 FAIL (setup -379.7 ps at SS, hold -16.5 ps at FF, -6.9 ps inside the tiles); top Z5 FAIL (-424.0 ps, -17.7 ps, -8.0 ps inside the tiles); tile of sign-off 5 PASS (setup +5.55 ps, hold +1.78 ps over 2 modes and 3 corners) |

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
