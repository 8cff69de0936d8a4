# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# run-to-run repeatability
THREADS ?= 3
export THREADS

# sources, from each level's design description
design_files = $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' $(1) 2>/dev/null)
TILE_RTL ?= $(or $(call design_files,designs/mlse_tile.json),$(wildcard rtl/*.sv))
TOP_RTL ?= $(or $(call design_files,designs/mlse_top.json),$(wildcard rtl/*.sv))

# synthesis
SYNTH_VT ?= RVT
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN*
ABC_SCRIPT ?= flow/synth.abc
ABC_DELAY_PS ?= 700
SYNTH_VARS = SYNTH_VT DONT_USE_CELLS ABC_SCRIPT ABC_DELAY_PS
export SYNTH_VT DONT_USE_CELLS ABC_SCRIPT ABC_DELAY_PS

# libraries for repair; scan flops stay free so that they can be resized
REPAIR_VT ?= RVT LVT SLVT
PLACE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFASRHQN*
LIB_VARS = REPAIR_VT PLACE_DONT_USE
export REPAIR_VT PLACE_DONT_USE

# floorplan
TILE_UTILIZATION ?= 0.58
TILE_ASPECT ?= 2
CORE_MARGIN ?= 1.08
TAP_DISTANCE ?= 25
TOP_MARGIN ?= 12
TOP_CHANNEL ?= 12
TOP_STRIP ?= 60
MACRO_HALO ?= 2
# cell-free strip in front of each bank's pin edge, and its reach beyond the
# bank's ends
TOP_BANK_KEEPOUT ?= 10
TOP_BANK_KEEPOUT_Y ?= 6
# cell-free strip height across each bank (1) or only its keep-out (0); with
# 1 the free logic split over three column branches and missed by 148 ps at
# its tree (trial R)
TOP_BANK_SPAN_FREE ?= 0
# the tile's stamp holds only the settings that the tile reads
FLOORPLAN_VARS = TILE_UTILIZATION TILE_ASPECT CORE_MARGIN TAP_DISTANCE MACRO_HALO
TOP_FLOORPLAN_VARS = TOP_MARGIN TOP_CHANNEL TOP_STRIP TOP_BANK_KEEPOUT TOP_BANK_KEEPOUT_Y TOP_BANK_SPAN_FREE
export TILE_UTILIZATION TILE_ASPECT CORE_MARGIN TAP_DISTANCE TOP_MARGIN TOP_CHANNEL TOP_STRIP MACRO_HALO TOP_BANK_KEEPOUT TOP_BANK_KEEPOUT_Y TOP_BANK_SPAN_FREE

# power grid
TILE_STRAP_PITCH ?= 5.4
TOP_STRAP_PITCH ?= 10.8
TOP_MESH_PITCH ?= 10.8
# repeater of the strip's broadcasts, one a column (chain_mlse_top.tcl, run
# with the binding at the grid stage)
TOP_CHAIN_BUFFER ?= BUFx6f_ASAP7_75t_R
TOP_CHAIN_DROP ?= BUFx4_ASAP7_75t_R
# the binding's row density: each bound cell keeps w / TOP_BIND_DENSITY sites
# (bind_mlse_top.tcl); the strip's cells fill about a fifth of it (run T)
TOP_BIND_DENSITY ?= 0.5
PDN_VARS = TILE_STRAP_PITCH TOP_STRAP_PITCH TOP_MESH_PITCH
export TILE_STRAP_PITCH TOP_STRAP_PITCH TOP_MESH_PITCH TOP_CHAIN_BUFFER TOP_CHAIN_DROP TOP_BIND_DENSITY

# placement and repair
TILE_PLACE_DENSITY ?= 0.65
PIN_SPACING ?= 0.25
# at 0.40 the top's free logic (read scheduler, egress sequencer) spread
# over banks 3 and 4, whose spans then overflowed the global route (5,668
# edges, trial P), and its deep paths lost 40 to 160 ps; at 0.55 it stays
# between the two banks
TOP_PLACE_DENSITY ?= 0.55
# the top's timing-driven placement spreads its free logic to this density
# (flow/pins_mlse_top.tcl); top-only, in the top's placement stamp
TOP_FREE_DENSITY ?= 0.40
SCAN_CHAINS ?= 12
SCAN_CHAIN_MAX ?= 450
SETUP_MARGIN ?= 10
MAX_BUFFER_PERCENT ?= 20
PLACE_VARS = PIN_SPACING TILE_PLACE_DENSITY TOP_PLACE_DENSITY SCAN_CHAINS SCAN_CHAIN_MAX SETUP_MARGIN MAX_BUFFER_PERCENT
export TOP_FREE_DENSITY
export PIN_SPACING TILE_PLACE_DENSITY TOP_PLACE_DENSITY SCAN_CHAINS SCAN_CHAIN_MAX SETUP_MARGIN MAX_BUFFER_PERCENT

# clock tree
CTS_GATE_CELL ?= ICGx4_ASAP7_75t_SL
CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
CTS_BUFFERS ?= BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_CLUSTER_SIZE ?= 30
CTS_CLUSTER_DIAMETER ?= 25
# sign-off's clock slew limit is 60 ps at TT, about 64 ps at SS; placement
# parasitics read the routed slew about 10 ps low
CLOCK_LEAF_SLEW ?= 50
HOLD_MARGIN ?= 5
# the top's placed trunk and taps
TRUNK_BUFFER ?= BUFx24_ASAP7_75t_SL
TAP_BUFFER ?= BUFx24_ASAP7_75t_SL
TRUNK_STEP ?= 150
BALANCE_BUFFER ?= BUFx12f_ASAP7_75t_L
BALANCE_TOLERANCE ?= 10
CTS_VARS = CTS_GATE_CELL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_LEAF_SLEW HOLD_MARGIN SETUP_MARGIN MAX_BUFFER_PERCENT
# the top's free centre logic under one column buffer (clock_trunk_mlse_top.tcl);
# tried in trial S, where hold at the tree missed by 32.6 ps on the centre
# registers (the branch is not balanced against its neighbours), so off
TOP_CENTRE_BRANCH ?= 0
export TOP_CENTRE_BRANCH
TRUNK_VARS = TRUNK_BUFFER TAP_BUFFER TRUNK_STEP BALANCE_BUFFER BALANCE_TOLERANCE
export CLOCK_LEAF_SLEW TRUNK_BUFFER TAP_BUFFER TRUNK_STEP BALANCE_BUFFER BALANCE_TOLERANCE CTS_GATE_CELL CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN

# routing
SIGNAL_LAYERS ?= M2-M5
CLOCK_LAYERS ?= M4-M5
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_SETUP_REPAIR ?= 0
ROUTE_DESIGN_REPAIR ?= 0
# the top repairs slew, capacitance, fanout and setup on global-route parasitics
TOP_ROUTE_REPAIR ?= 1
# setup repair at the global route, left to the ECO at the top: on run T's
# global route (1,635 violating endpoints) it ran 57 minutes without
# reporting an iteration, each move timing the whole top again, where the
# same repair at the tree took 14 minutes; design and hold repair stay
TOP_ROUTE_SETUP_REPAIR ?= 0
# the top routes signals up to M7, under its M8 and M9 power
TOP_SIGNAL_LAYERS ?= M2-M7
TOP_CLOCK_LAYERS ?= M6-M7
# the top keeps the 10% reserve: run T's global route without it had 11
# edges over, but its detailed route fell only from 225,338 to 179,924
# markers in two passes, on every layer, where runs G and H, routed from
# the reserve, fell from 56,220 to about 500; with the reserve, run T's
# overflow (1,853 at 10%, 855 at 5%) sits at the free logic between banks
# 3 and 4, which is the placement's to clear (runs/closure.rst)
TOP_ROUTE_ADJUSTMENT ?= 0.10
# M6 without the reserve: over the banks the strip's horizontal wiring has M6
# alone (flow/global_route_mlse_top.tcl)
TOP_ROUTE_ADJUSTMENT_M6 ?= 0.0
# layer assignment by resistance for the strip's long nets
# (flow/global_route_mlse_top.tcl), off: on top U's tree it lifted the strip's
# nets to M6 and M7 through via stacks (1,215,268 vias, 428,517 of them M2 to
# M3, after the first detailed pass) and the detailed route kept most of its
# markers on M2 to M4 (90,501 after two passes, run G 25,905 with plain
# assignment), while setup before repair was no better (-293.4 ps, plain
# -267.2 ps on the same tree)
TOP_ROUTE_RESISTANCE_AWARE ?= 0
# the top's global route went past 18 of its 50 extra rounds, about a minute
# each, without clearing its last overflow
ROUTE_CONGESTION_ROUNDS ?= 0
TOP_ROUTE_CONGESTION_ROUNDS ?= 10
# a larger reserve on M2 to M4 at the strip's middle, x 250 to 375 um
# (flow/global_route_mlse_top.tcl), which sends part of the middle's
# horizontal nets over the tiles on M6: probe P1 on top X's tree, at 15%,
# left 14,766 detailed-route markers after four passes where top X had
# 65,712 (runs/closure.rst). On top V's tree (top W, 25%) the global router
# relaxed the clock nets' wide rule one by one; the clock is now routed
# before the signal nets (flow/clock_route_mlse_top.tcl) and out of its reach
TOP_ROUTE_MIDDLE_SPAN ?= 250 375
TOP_ROUTE_MIDDLE_ADJUSTMENT ?= 0.15
# the top's global route routes every net again from scratch after its last
# repair (flow/global_route_mlse_top.tcl): the guides that the incremental
# routes after repair leave gave top Z's detailed route three times the
# markers of the first route's guides in its first pass (runs/closure.rst)
TOP_ROUTE_FINAL_FULL ?= 1
GRT_VARS = ROUTE_CONGESTION_ROUNDS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT ROUTE_SETUP_REPAIR ROUTE_DESIGN_REPAIR HOLD_MARGIN SETUP_MARGIN MAX_BUFFER_PERCENT
# detailed routing passes; 0 leaves the router's own limit
ROUTE_ITERATIONS ?= 0
# the top's detailed route is bounded at the router's iteration 10 (eleven
# passes, iterations 0 to 10). In runs F and G, which
# started with overflow, it fell to about 1,400 markers after seven passes
# and then a few percent a pass, at up to 13 minutes a pass, on hot spots at
# the banks' corners. Top Z4 (thirty passes allowed) fell from 77,369 to
# 2,732 markers in ten passes (86 minutes of passes at 14 threads) and then
# by 11 to 20% a pass at 10 to 30 minutes a pass, much of it on one thread,
# at the strip's middle (x 320 to 345 um), beside the global route's
# overflow; its thirty passes would have ended after the session, so it was
# stopped after fourteen at 1,350 markers
# (runs/closure.rst). A route that ends with markers is a failed run; the
# bound lets the top reach its ECO and sign-off with the markers listed
# (top Z5: 2,182 markers after its eleven passes, 103 minutes)
TOP_ROUTE_ITERATIONS ?= 10
ROUTE_VARS = $(GRT_VARS) ROUTE_ITERATIONS
export ROUTE_CONGESTION_ROUNDS SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT ROUTE_SETUP_REPAIR ROUTE_DESIGN_REPAIR ROUTE_ITERATIONS

# ECO on the routed database
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
ECO_DELAY_CELLS ?= 1
# the requirements' limit on the SLVT share of functional cells, held by the top's ECO
VT_SLVT_MAX ?= 25
# the top's ECO with repair and incremental route (flow/eco_mlse_top.tcl)
# is off until it has run on a routed top: on the tile's routed database it
# added 62 cells, resized 17 and routed the changed nets clean in four
# passes, but two variants of it stopped on the top's global route database
# (GRT-0228 with the router's routes restored from the guides; signal 11 in
# pin access with the wide nets marked special, since moved ahead of the
# marks) and a third on the tile (signal 11 in the router's callback during
# a threshold swap, with placement estimates for the changed nets); with 0
# the top keeps the threshold swaps of flow/eco.tcl, which change no wire
# (runs/closure.rst)
TOP_ECO_REPAIR ?= 0
# its detailed route is bounded at ten passes, since markers that the
# stage's own passes left are not the ECO's
TOP_ECO_ROUTE_ITERATIONS ?= 10
ECO_VARS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_DELAY_CELLS
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_DELAY_CELLS

# fill and stream out
FINISH_VARS = REPAIR_VT
