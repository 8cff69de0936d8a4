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

![Top after its clock tree, 60 um strip](runs/top_cts.png)

The routed tile is in `runs/tile_route.png`.

The design is not signed off. The tile is routed, repaired by its ECO stage
and streamed to GDS, and its whole sign-off run is open only on a hold miss of
0.12 ps on one scan hop. The top is built by make through its clock tree and
global route; its detailed route had 509 markers left after 11 passes, and its
ECO, GDS and whole sign-off run have not run (`runs/top_route.rst`). Every open item stands in `signoff/pending`
and in the table below with its figure and cause.

The RTL is frozen at commit 47bdd9a (RTL, testbench, model and vectors). From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Compute clock, tile | 0.889 ns at SS | +5.5 ps worst setup slack, -0.12 ps worst hold at FF (one scan hop) | tile sign-off 3, f40974e (`runs/signoff.csv`) |
| Compute clock, top | 0.889 ns at SS | -56.7 ps setup and +3.4 ps hold after the clock tree with placement parasitics, -192 ps setup at global route; not yet extracted | top tree F, f40974e (`runs/top_route.rst`) |
| Throughput | 12 symbols a cycle | 12.000 (bench `symbols_per_kcycle` 12000) | tile sign-off 3 (bench of the top) |
| Latency | at most N + 40 = 88 cycles | 84 cycles (workload), 88 at most over all runs | tile sign-off 3 |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% lines and branches; 28/30 and 17/20 at both levels | sign-off, 47bdd9a and tile sign-off 3 |
| Cell count at first synthesis | tile 26,000, top 16,000 (estimates) | tile 34,845 (3,888 flops), top 38,972 with macros and synthesis buffers (5,857 flops) | `make tile-synth`, `make top-synth` |
| Clock insertion and skew | 595 ps and 100 ps from the corner pin to any flop | top not measured flat (no routed top yet); flow estimate after the tree at SS: tile pins 384 to 409 ps, the tiles' registers 578 to 651 ps, the top's own 487 to 651 ps, so both limits are missed; tile alone 254 ps and 69 ps from its pin (`check_clock`) | top tree F, f40974e; final tile |
| Vt mix | SLVT at most 25%, RVT at least 35% | tile 2.3% SLVT, 85.8% RVT (final); top 8.0% SLVT, 70.1% RVT (after the tree) | `check_vt` |
| Scan | twelve chains a tile, none over 450 flops | tile twelve chains of 324 (final netlist shifts); top thirteen chains of about 430 and a ring chain | `check_shift` |
| Static IR drop | 2% per rail, 0.5% of it in the tile | tile 0.33% at 13.2 mW; top not analyzed (no final netlist) | tile sign-off 3 |

The run table and the run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (floorplan, clocking, budgets), interface (ports, registers, detector rules), design review |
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

The project's own checks cover what the sign-off command does not measure.
Each prints one PASS or FAIL line and was seen to fail on a broken copy of its
input.

| Script | Checks | Last result |
|---|---|---|
| `scripts/check_floorplan LEVEL DB [--chains]` | utilization, keep-outs, pin sides, macro orientation, routing layers, chain lengths | final tile: one miss, utilization 0.673 against the 0.65 placement density after the tree, hold and ECO cells; top after the tree clean, with chains (strip 60.2 um, strip utilization 0.229) |
| `scripts/check_xprop [TOP TILE]` | four-state Icarus simulation of the top and all tiles at gate level: no control output unknown after reset | PASS on the synthesized netlists, 41,929 checks; not run on final netlists |
| `scripts/check_vt LEVEL DB` | Vt census against SLVT at most 25% and RVT at least 35% | final tile PASS (SLVT 2.3%, RVT 85.8%); top 8.0% SLVT, 70.1% RVT (after the tree) |
| `scripts/check_shift LEVEL DB_OR_NETLIST [TILE]` | a pattern shifted through every scan chain | final tile PASS (twelve chains of 324); top after its tree with the final tile netlist PASS (206 chains, 68,061 flops, longest 434) |
| `scripts/check_clock LEVEL INSERTION SKEW NETLIST SPEF [TILE_NETLIST TILE_SPEF]` | clock insertion and skew at SS, TT and FF with derates, flat across levels | final tile alone PASS, 254.0 ps and 69.0 ps from the tile pin; top not measured flat (no routed top yet); flow estimate after the tree at SS: tile pins 384 to 409 ps, the tiles' registers 578 to 651 ps, the top's own 487 to 651 ps, so both limits are missed |
| `scripts/check_timing_flat LEVEL NETLIST SPEF [TILE_NETLIST TILE_SPEF]` | setup and hold in both modes at SS, TT and FF, flat through every tile instance, one sta session each | final tile FAIL on the known -0.12 ps hold at FF; top not measured: no final netlist and SPEF yet; a link test of the synthesized top with the tile's SPEF in all 16 instances ran (dry run, which never passes) |

check_timing_flat was seen to fail on constraints with a 700 ps clock (-202.9
ps on 1,755 endpoints of the tile) and on a truncated SPEF. check_floorplan
now leaves filler cells out of the utilization, which counted the filled
tile as full.

The test command is `make ci`.
