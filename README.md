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

The signed-off tile (rebuild 2) is in `runs/tile_rebuild2.png`, the routed and filled top of run H in `runs/top_route.png`, the placements of top run J and trial K in `runs/top_place_j.png` and `runs/top_place_k.png`, and those of trials P, R and S in `runs/top_place_p.png`, `runs/top_place_r.png` and `runs/top_place_s.png`.

The tile `mlse_tile` is signed off: it was rebuilt for the revised clock
budgets (SLVT tree cells, a 25 ps hold budget on its inputs, a leaf buffer
for registers on upper tree nets) and its whole sign-off run, tile rebuild 2,
ended SIGNOFF PASS with 27 checks (`runs/closure.rst`, recorded). The top
`mlse_top` is not signed off. The top's last routed run,
run H, ended SIGNOFF OPEN with setup -164.6 ps at SS, hold -25.9 ps at FF,
2,622 pins over the slew limit and 476 router markers (`runs/top_route.rst`).
Its closure runs bind the strip's data-path registers to their columns and
repair at global route. Run J was stopped in global route with 2,561
overflowed edges at bank 2, where the free scheduler had gathered; trial K0
left 1,558 edges at banks 3 and 4, and trial K, with the scheduler bound into
a 35 um box, 38,677. Trials L to S (`runs/closure.rst`) run the bank
broadcasts, table registers and write words along the strip in column chains,
which cut the broadcast's crossings at banks 3 and 4 from 835 and 857 to 528
and 532 (512 bits). What still overflows is the free logic (read scheduler,
egress sequencer): kept between banks 3 and 4 (trial L) it left 1,248 edges,
253 without the global router's 10% reserve; fallen across a bank it left
4,000 to 5,700 edges at the bank's span, where only M6 runs horizontally;
spread or split over column clock branches its 24 to 32 cell paths missed by
40 to 160 ps. The top's global route now assigns layers by the wire's resistance
(`global_route -resistance_aware`), which on trial L's tree took the worst
setup on the global route from -344.5 to -71.0 ps. Run T, the top made by
make on the committed settings, reached its global route with 11 edges over
and -175.1 ps after design and hold repair (setup repair at the global route
ran an hour without an iteration and is left to the ECO); with no routing
reserve its detailed route fell only from 225,338 to 179,924 markers in two
26-minute passes, on every layer, and was stopped (`runs/closure.rst`). The
reserve is back at 10%; with it, run T's overflow (1,853 at 10%, 855 at 5%)
sat over bank 3's body, where the banks leave M6 as the only horizontal
layer and the free logic straddles the bank. The top's global route keeps no reserve on M6 only (top T4): overflow 185
at its first route and -141.0 ps setup after design and hold repair, but its
detailed route left 166,909, 118,789, 124,048 and 88,511 markers after its
first four passes, most on M2 to M4. The binding now spreads its cells to
half density in their rows (top U): the strip's cell area in 5 um bins at
70% or more fell from 29% to 11.5%, bank 3's global-route overflow went, and
the detailed route fell to 137,305 and 90,501 markers after two passes, M2
to M4 still holding most. With plain layer assignment on the same tree
(top V, now the flow's setting) the first two passes left 109,339 and
85,847, at -218.6 ps setup after repair (U -156.9 ps). No route of the revised
flow falls as run G's did (56,220 and 25,905), so no routed top of the
revised flow exists yet. The marker map after V's second pass puts 81% of
the listed M2 to M4 markers between x 250 and 375 um, at the free scheduler,
sequencer and table registers packed at the die's middle. Spreading that
cluster to 40% density (top X, now the flow's setting) left 118,473 and
91,815 markers after two passes and 51,291 after six, when its route was
stopped, 98.5% of the lower layers' listed markers at x 250 to 375 um. The
middle's horizontal tracks limit the route: the global route's guides fill
M2, M4 and M6 in the strip there (x 325 um: 1,767, 1,158 and 820 against
1,544, 1,254 and 941 tracks) while M6 over the tiles carries 172. With a
15% reserve on M2 to M4 at the middle, the global router takes part of
those nets over the tiles, and a scratch probe of that route (clock wide
rules off, no repair) left 73,598 and 41,716 markers after two passes and 14,766 after four (X 65,712); in
the flow the wide clock rules then stall the global router (top W), so the
clock nets are to be routed first (CR-11) (`runs/closure.rst`). The top's
flow now routes the clock's 28 wide-rule nets (trunk, tree, taps) first,
alone, clean in four passes, and fixes their wires, which
`scripts/check_clock_wires` holds through every later stage; the signal
route then takes the middle's 15% reserve with no wide rule left for the
global router to relax (tops Y, Z, Z2). Its detailed route still began at
about 200,000 markers (X 118,473), and scratch first passes on the same tree
trace that to the guides that the global-route stage leaves after its
repairs and their incremental routes: from the stage's first route the
first pass ends at 75,791 markers (probe P1 73,598), from its repaired
guides at 197,544. The stage therefore routes every net again after its
last repair (top Z3): its first two passes ended at 77,369 and 22,989
markers (run G 56,220 and 25,905), at the cost of setup at global route
(-725.9 ps after the full route, -329.9 ps on the incremental guides), left
to the ECO; its later passes were not reached when this was written. Run H remains the top's last routed
database. Every open item stands in `signoff/pending` and in the table
below with its figure and cause.

The RTL is frozen at commit 47bdd9a (RTL, testbench, model and vectors). From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Compute clock, tile | 0.889 ns at SS | +1.8 ps worst setup at SS, +0.016 ps worst hold at FF, both modes, SIGNOFF PASS (tile rebuild 1 failed on one clock slew pin, 60.6 ps at TT; tile sign-off 5 was PASS at +5.5 and +1.8 ps) | tile rebuild 2, commit 1ad7416 (`runs/closure.rst`, `runs/signoff.csv`) |
| Compute clock, top | 0.889 ns at SS | run H whole sign-off run: -164.6 ps setup at SS (122 endpoints), -25.9 ps hold at FF (28 endpoints); flat through the tiles (`check_timing_flat`) -165.9 ps and -28.0 ps; run G -176.4 and -24.4 ps | top runs G and H (`runs/top_route.rst`) |
| Throughput | 12 symbols a cycle | 12.000 (bench `symbols_per_kcycle` 12000) | tile sign-off 3 (bench of the top) |
| Latency | at most N + 40 = 88 cycles | 84 cycles (workload), 88 at most over all runs | tile sign-off 3 |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% lines and branches; 28/30 and 17/20 at both levels | sign-off, 47bdd9a and tile sign-off 3 |
| Cell count at first synthesis | tile 26,000, top 16,000 (estimates) | tile 34,845 (3,888 flops), top 38,972 with macros and synthesis buffers (5,857 flops) | `make tile-synth`, `make top-synth` |
| Clock insertion and skew | 595 ps and 100 ps from the corner pin to any flop | run H flat over both levels (`check_clock`, sign-off derates): 696.4 ps and 235.8 ps at SS, 501.4 ps and 168.8 ps at FF, both missed (run G 921.3 and 328.4 ps at SS); rebuilt tile alone 220.4 ps and 65.6 ps from its pin at SS (tile of sign-off 5: 254 and 69 ps), slow view 163.0 to 209.9 ps against its 190 ps and 25 ps budget, missed | top run H; tile rebuild 2 |
| Vt mix | SLVT at most 25%, RVT at least 35% | rebuilt tile 3.2% SLVT, 85.9% RVT; top run H final 14.0% SLVT, 58.3% RVT | `check_vt`, tile rebuild 2 and top run H |
| Scan | twelve chains a tile, none over 450 flops | tile twelve chains of 324 (final netlist shifts); top thirteen chains of about 430 and a ring chain | `check_shift` |
| Static IR drop | 2% per rail, 0.5% of it in the tile | rebuilt tile 0.39% (VDD) and 0.39% (VSS) at 14.1 mW (tile sign-off 5: 0.33%); top run H 2.64% (VDD) and 1.92% (VSS) against its 1.5% (run G 4.23% and 3.86%) | tile rebuild 2 whole run, top run H whole run |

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
