FLOW_HOME ?= /opt/orfs/flow
include flow/config.mk

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_splash -threads $(THREADS)
RUN = scripts/run_stage
STAMP = scripts/stamp

TILE := build/mlse_tile
TOP := build/mlse_top
BANK_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
BANK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TILE_VIEWS := $(TILE)/views/mlse_tile.lef $(foreach corner,slow fast typical,$(TILE)/views/mlse_tile_$(corner).lib)

.PHONY: signoff handoff top-views port-slacks print-env all tile top tile-synth tile-floorplan tile-pdn tile-global tile-place tile-views \
        tile-cts tile-grt tile-route tile-eco tile-final ci top-synth top-floorplan top-pdn top-global top-place top-cts top-clock top-grt top-route top-eco top-final ci-flow check-floorplan clean-tile clean-top FORCE
.DELETE_ON_ERROR:

all: tile-place top-place
tile: tile-place
top: top-place

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-global: $(TILE)/4_1_global.odb
tile-place: $(TILE)/4_place.odb
tile-views: $(TILE_VIEWS)
tile-cts: $(TILE)/5_cts.odb
tile-grt: $(TILE)/6_1_grt.odb
tile-route: $(TILE)/6_2_route.odb
tile-eco: $(TILE)/6_3_eco.odb
tile-final: $(TILE)/6_final.gds

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-global: $(TOP)/4_1_global.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_cts.odb
top-clock: $(TOP)/6_0_clock.odb
top-grt: $(TOP)/6_1_grt.odb
top-route: $(TOP)/6_2_route.odb
top-eco: $(TOP)/6_3_eco.odb
top-final: $(TOP)/6_final.gds

# what each level brings to the common stages
mlse_tile_RTL = $(TILE_RTL)
mlse_tile_MACRO_LEFS =
mlse_tile_MACRO_LIBS =
mlse_tile_PDN_FILES =
mlse_tile_PDN_VARS =
mlse_tile_BLACKBOXES =
mlse_tile_DEPENDS =
mlse_top_RTL = $(TOP_RTL)
mlse_top_MACRO_LEFS = $(BANK_LEF) $(TILE)/views/mlse_tile.lef
mlse_top_MACRO_LIBS = $(BANK_LIB)
mlse_top_PDN_FILES = flow/bind_mlse_top.tcl flow/bind_groups_mlse_top.tcl flow/chain_mlse_top.tcl
mlse_top_PDN_VARS = TOP_CHAIN_BUFFER TOP_CHAIN_DROP TOP_BIND_DENSITY
mlse_top_BLACKBOXES = mlse_tile fakeregfile_64x64
mlse_top_DEPENDS = $(TILE_VIEWS)
mlse_tile_FLOORPLAN_EXTRA =
mlse_top_FLOORPLAN_EXTRA = $(TOP_FLOORPLAN_VARS)
mlse_tile_PLACE_EXTRA =
mlse_top_PLACE_EXTRA = TOP_FREE_DENSITY

# one set of stage rules for each level; each stage reruns when the hash of
# its inputs and settings changes
define level_rules
$(2)/.1_synth.stamp: FORCE $$($(1)_RTL) flow/synth.tcl $$(ABC_SCRIPT)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(SYNTH_VARS),$$(v)=$$($$(v))) $$($(1)_BLACKBOXES)

$(2)/1_synth.v: $(2)/.1_synth.stamp
	DESIGN=$(1) OUT=$(2) RTL_FILES="$$($(1)_RTL)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(RUN) $(2)/logs/1_synth.log $$(YOSYS) -c flow/synth.tcl

$(2)/.2_floorplan.stamp: FORCE $(2)/1_synth.v $$($(1)_DEPENDS) flow/common.tcl flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan_swap.tcl constraints/$(1).func.sdc
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(FLOORPLAN_VARS) $$($(1)_FLOORPLAN_EXTRA),$$(v)=$$($$(v)))

$(2)/2_floorplan.odb: $(2)/.2_floorplan.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$(RUN) $(2)/logs/2_floorplan.log $$(OPENROAD) flow/floorplan.tcl

$(2)/.3_pdn.stamp: FORCE $(2)/2_floorplan.odb flow/common.tcl flow/pdn_$(1).tcl $$($(1)_PDN_FILES)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(PDN_VARS) $$($(1)_PDN_VARS),$$(v)=$$($$(v)))

$(2)/3_pdn.odb: $(2)/.3_pdn.stamp
	DESIGN=$(1) OUT=$(2) $$(RUN) $(2)/logs/3_pdn.log $$(OPENROAD) flow/pdn_$(1).tcl

$(2)/.4_1_global.stamp: FORCE $(2)/3_pdn.odb flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/pins_$(1).tcl constraints/$(1).func.sdc
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(PLACE_VARS) $$($(1)_PLACE_EXTRA),$$(v)=$$($$(v)))

$(2)/4_1_global.odb: $(2)/.4_1_global.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$(RUN) $(2)/logs/4_1_global.log $$(OPENROAD) flow/global_place.tcl

$(2)/.4_place.stamp: FORCE $(2)/4_1_global.odb flow/common.tcl flow/place.tcl flow/paths.tcl constraints/$(1).func.sdc
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(PLACE_VARS),$$(v)=$$($$(v)))

$(2)/4_place.odb: $(2)/.4_place.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$(RUN) $(2)/logs/4_place.log $$(OPENROAD) flow/place.tcl
endef

$(eval $(call level_rules,mlse_tile,$(TILE)))
$(eval $(call level_rules,mlse_top,$(TOP)))

# clock tree, routing and stream out of a level that is placed by the stages
# above; the final stage writes the database, the DEF and the GDS together
define backend_rules
$(2)/.5_cts.stamp: FORCE $(2)/4_place.odb flow/common.tcl flow/cts.tcl $$($(1)_CTS_FILES) flow/paths.tcl constraints/$(1).func.sdc
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(CTS_VARS) $$($(1)_CTS_EXTRA),$$(v)=$$($$(v)))

$(2)/5_cts.odb: $(2)/.5_cts.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$(RUN) $(2)/logs/5_cts.log $$(OPENROAD) flow/cts.tcl

$(2)/.6_1_grt.stamp: FORCE $(2)/5_cts.odb $$($(1)_GRT_INPUTS) flow/common.tcl flow/global_route.tcl $$($(1)_GRT_FILES) flow/paths.tcl constraints/$(1).func.sdc
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(GRT_VARS),$$(v)=$$($$(v))) $$($(1)_GRT_ENV)

$(2)/6_1_grt.odb: $(2)/.6_1_grt.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$($(1)_GRT_ENV) $$(RUN) $(2)/logs/6_1_grt.log $$(OPENROAD) $$(or $$($(1)_GRT_FILES),flow/global_route.tcl)
	$$($(1)_CLOCK_WIRE_CHECK) $(2)/6_1_grt.odb

$(2)/.6_2_route.stamp: FORCE $(2)/6_1_grt.odb flow/common.tcl flow/route.tcl constraints/$(1).func.sdc
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(ROUTE_VARS),$$(v)=$$($$(v))) $$($(1)_ROUTE_ENV)

$(2)/6_2_route.odb: $(2)/.6_2_route.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$($(1)_ROUTE_ENV) $$(RUN) $(2)/logs/6_2_route.log $$(OPENROAD) flow/route.tcl
	$$($(1)_CLOCK_WIRE_CHECK) $(2)/6_2_route.odb

$(2)/.6_3_eco.stamp: FORCE $(2)/6_2_route.odb flow/common.tcl flow/eco.tcl flow/eco_swaps.tcl flow/paths.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $$($(1)_ECO_FILES) $$($(1)_ECO_CAP)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(ROUTE_VARS) $$(ECO_VARS),$$(v)=$$($$(v))) $$($(1)_ROUTE_ENV) $$($(1)_ECO_ENV) $$(if $$($(1)_ECO_CAP),VT_SLVT_MAX=$$(VT_SLVT_MAX))

$(2)/6_3_eco.odb: $(2)/.6_3_eco.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  $$($(1)_ROUTE_ENV) $$($(1)_ECO_ENV) $$(RUN) $(2)/logs/6_3_eco.log $$(OPENROAD) $$(or $$(firstword $$($(1)_ECO_FILES)),flow/eco.tcl)
	$$(if $$($(1)_ECO_CAP),DESIGN=$(1) OUT=$(2) VT_SLVT_MAX=$$(VT_SLVT_MAX) $$(RUN) $(2)/logs/6_3_vt_cap.log $$(OPENROAD) $$($(1)_ECO_CAP))
	DESIGN=$(1) OUT=$(2) $$(RUN) $(2)/logs/6_3_eco_swaps.log $$(OPENROAD) flow/eco_swaps.tcl
	$$($(1)_CLOCK_WIRE_CHECK) $(2)/6_3_eco.odb

$(2)/.6_final.stamp: FORCE $(2)/6_3_eco.odb $$($(1)_GDS) flow/common.tcl flow/finish.tcl
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(foreach v,$$(LIB_VARS) $$(FINISH_VARS),$$(v)=$$($$(v))) $$($(1)_GDS_EMPTY)

$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.gds &: $(2)/.6_final.stamp
	DESIGN=$(1) OUT=$(2) MACRO_LEFS="$$($(1)_MACRO_LEFS)" GDS_FILES="$$($(1)_GDS)" GDS_ALLOW_EMPTY="$$($(1)_GDS_EMPTY)" \
	  $$(RUN) $(2)/logs/6_final.log $$(OPENROAD) flow/finish.tcl
	$$($(1)_CLOCK_WIRE_CHECK) $(2)/6_final.odb
endef

mlse_tile_GDS =
mlse_tile_GDS_EMPTY =
mlse_tile_CTS_EXTRA =
mlse_tile_CTS_FILES =
mlse_tile_GRT_ENV =
mlse_tile_GRT_FILES =
mlse_tile_GRT_INPUTS =
mlse_tile_ROUTE_ENV =
mlse_tile_ECO_ENV =
mlse_tile_ECO_FILES =
mlse_tile_CLOCK_WIRE_CHECK = true
$(eval $(call backend_rules,mlse_tile,$(TILE)))

mlse_top_GDS = $(TILE)/6_final.gds
# the kit's register file ships a model without a layout
mlse_top_GDS_EMPTY = fakeregfile_64x64
mlse_top_CTS_EXTRA = $(TRUNK_VARS) TOP_CENTRE_BRANCH
mlse_top_CTS_FILES = flow/clock_trunk_mlse_top.tcl flow/clock_balance_mlse_top.tcl flow/bind_groups_mlse_top.tcl
# the top's stage is flow/global_route.tcl behind its own wrapper
mlse_top_GRT_FILES = flow/global_route_mlse_top.tcl
# the signal nets' global route starts from the routed clock
mlse_top_GRT_INPUTS = $(TOP)/6_0_clock.odb
mlse_top_GRT_ENV = ROUTE_RESISTANCE_AWARE=$(TOP_ROUTE_RESISTANCE_AWARE) ROUTE_DESIGN_REPAIR=$(TOP_ROUTE_REPAIR) ROUTE_SETUP_REPAIR=$(TOP_ROUTE_SETUP_REPAIR) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) ROUTE_ADJUSTMENT_M6=$(TOP_ROUTE_ADJUSTMENT_M6) ROUTE_CONGESTION_ROUNDS=$(TOP_ROUTE_CONGESTION_ROUNDS) ROUTE_MIDDLE_SPAN="$(TOP_ROUTE_MIDDLE_SPAN)" ROUTE_MIDDLE_ADJUSTMENT=$(TOP_ROUTE_MIDDLE_ADJUSTMENT) ROUTE_FINAL_FULL=$(TOP_ROUTE_FINAL_FULL)
mlse_top_ROUTE_ENV = $(mlse_top_GRT_ENV) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)
# the top's ECO: with TOP_ECO_REPAIR = 1 it repairs on the routed
# database's extracted parasitics and routes the changed nets incrementally
# (flow/eco_mlse_top.tcl, which runs flow/extract.tcl in sessions of its
# own); with 0 it is the shared ECO's threshold swaps alone, without delay
# cells, which change no wire (flow/eco.tcl)
mlse_top_ECO_ENV = $(if $(filter 1,$(TOP_ECO_REPAIR)),ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS),ECO_DELAY_CELLS=0)
mlse_top_ECO_FILES = $(if $(filter 1,$(TOP_ECO_REPAIR)),flow/eco_mlse_top.tcl flow/extract.tcl)
# the threshold swaps of the shared ECO held to the SLVT limit (flow/vt_cap.tcl,
# on the routed database's extraction, so not after the repair ECO, which
# routes again); the tile's ECO leaves it far below the limit and has no cap
mlse_top_ECO_CAP = $(if $(filter 1,$(TOP_ECO_REPAIR)),,flow/vt_cap.tcl)
mlse_tile_ECO_CAP =
# the clock wires of the clock route stay as they were through every later
# stage (CR-11); the check stops the flow when a stage changed one
mlse_top_CLOCK_WIRE_CHECK = scripts/check_clock_wires $(TOP)/6_0_clock.odb
$(eval $(call backend_rules,mlse_top,$(TOP)))

# the top's clock nets, routed alone before the signal nets and fixed
# (flow/clock_route_mlse_top.tcl, flow/fix_clock_wires.py)
mlse_top_CLOCK_ROUTE_ENV = SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT)

$(TOP)/.6_0_clock.stamp: FORCE $(TOP)/5_cts.odb flow/common.tcl flow/clock_route_mlse_top.tcl flow/fix_clock_wires.py constraints/mlse_top.func.sdc
	@$(STAMP) $@ $(filter-out FORCE,$^) $(foreach v,$(LIB_VARS),$(v)=$($(v))) $(mlse_top_CLOCK_ROUTE_ENV)

$(TOP)/6_0_clock.odb: $(TOP)/.6_0_clock.stamp
	DESIGN=mlse_top OUT=$(TOP) MACRO_LEFS="$(mlse_top_MACRO_LEFS)" $(mlse_top_CLOCK_ROUTE_ENV) \
	  $(RUN) $(TOP)/logs/6_0_clock.log $(OPENROAD) flow/clock_route_mlse_top.tcl
	$(RUN) $(TOP)/logs/6_0_clock_fixed.log openroad -python -exit -no_splash flow/fix_clock_wires.py $(TOP)/6_0_clock_routed.odb $@

# the tile's abstract for the top: one LEF, and one Liberty a corner, each
# written in a session of its own
TILE_VIEW_SOURCE ?= $(TILE)/6_final.odb
TILE_VIEW_TREE = $(if $(filter %4_place.odb,$(TILE_VIEW_SOURCE)),0,1)
TILE_VIEW_SPEF = $(if $(filter %6_final.odb,$(TILE_VIEW_SOURCE)),$(TILE)/6_final.spef)

$(TILE)/.views.stamp: FORCE $(TILE_VIEW_SOURCE) $(TILE_VIEW_SPEF) flow/common.tcl flow/views.tcl constraints/mlse_tile.func.sdc
	@$(STAMP) $@ $(filter-out FORCE,$^) $(foreach v,$(LIB_VARS),$(v)=$($(v)))

$(TILE)/views/mlse_tile.lef: $(TILE)/.views.stamp
	DESIGN=mlse_tile OUT=$(TILE) SOURCE=$(TILE_VIEW_SOURCE) VIEW_SPEF=$(or $(TILE_VIEW_SPEF),none) VIEW=lef CLOCK_TREE_BUILT=$(TILE_VIEW_TREE) \
	  $(RUN) $(TILE)/logs/views_lef.log $(OPENROAD) flow/views.tcl

$(TILE)/views/mlse_tile_%.lib: $(TILE)/.views.stamp
	DESIGN=mlse_tile OUT=$(TILE) SOURCE=$(TILE_VIEW_SOURCE) VIEW_SPEF=$(or $(TILE_VIEW_SPEF),none) VIEW=$* CLOCK_TREE_BUILT=$(TILE_VIEW_TREE) \
	  $(RUN) $(TILE)/logs/views_$*.log $(OPENROAD) flow/views.tcl

# the tile through global placement, held to its constraints and floorplan
ci-flow: $(TILE)/4_1_global.odb
	DESIGN=mlse_tile OUT=$(TILE) STAGE=4_1_global MODE=func \
	  $(RUN) $(TILE)/logs/ci_checks_func.log $(OPENROAD) flow/ci_checks.tcl
	DESIGN=mlse_tile OUT=$(TILE) STAGE=4_1_global MODE=shift \
	  $(RUN) $(TILE)/logs/ci_checks_shift.log $(OPENROAD) flow/ci_checks.tcl
	scripts/check_floorplan mlse_tile $(TILE)/4_1_global.odb

check-floorplan:
	scripts/check_floorplan mlse_tile $(TILE)/4_place.odb
	scripts/check_floorplan mlse_top $(TOP)/4_place.odb

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

FORCE:

# the top's abstract, written like the tile's from its final database
TOP_VIEWS := $(TOP)/views/mlse_top.lef $(foreach corner,slow fast typical,$(TOP)/views/mlse_top_$(corner).lib)
top-views: $(TOP_VIEWS)

$(TOP)/.views.stamp: FORCE $(TOP)/6_final.odb $(TOP)/6_final.spef $(TILE_VIEWS) flow/common.tcl flow/views.tcl constraints/mlse_top.func.sdc
	@$(STAMP) $@ $(filter-out FORCE,$^) $(foreach v,$(LIB_VARS),$(v)=$($(v)))

$(TOP)/views/mlse_top.lef: $(TOP)/.views.stamp
	DESIGN=mlse_top OUT=$(TOP) SOURCE=$(TOP)/6_final.odb VIEW_SPEF=$(TOP)/6_final.spef VIEW=lef CLOCK_TREE_BUILT=1 \
	  MACRO_LEFS="$(mlse_top_MACRO_LEFS)" $(RUN) $(TOP)/logs/views_lef.log $(OPENROAD) flow/views.tcl

$(TOP)/views/mlse_top_%.lib: $(TOP)/.views.stamp
	DESIGN=mlse_top OUT=$(TOP) SOURCE=$(TOP)/6_final.odb VIEW_SPEF=$(TOP)/6_final.spef VIEW=$* CLOCK_TREE_BUILT=1 \
	  MACRO_LEFS="$(mlse_top_MACRO_LEFS)" $(RUN) $(TOP)/logs/views_$*.log $(OPENROAD) flow/views.tcl

# worst slack of each group of the top's data ports at each corner, on its
# final database and SPEF (flow/port_slacks.tcl), for the integration manual
PORT_SLACKS := $(foreach corner,slow typical fast,$(TOP)/reports/port_slacks_$(corner).txt)
port-slacks: $(PORT_SLACKS)

$(TOP)/reports/port_slacks_%.txt: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TILE_VIEWS) flow/common.tcl flow/port_slacks.tcl constraints/mlse_top.func.sdc
	DESIGN=mlse_top OUT=$(TOP) SOURCE=$(TOP)/6_final.odb VIEW_SPEF=$(TOP)/6_final.spef VIEW=$* CLOCK_TREE_BUILT=1 \
	  MACRO_LEFS="$(mlse_top_MACRO_LEFS)" $(RUN) $(TOP)/logs/port_slacks_$*.log $(OPENROAD) flow/port_slacks.tcl

# hand-off views of both levels: GDS, LEF, Liberty a corner, netlist, SPEF and SDC
HANDOFF := build/handoff
handoff: $(TILE)/6_final.gds $(TILE_VIEWS) $(TOP)/6_final.gds $(TOP_VIEWS)
	rm -rf $(HANDOFF)
	for level in mlse_tile mlse_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final.spef $(HANDOFF)/$$level/ && \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cd $(HANDOFF) && sha256sum */* > manifest.sha256

# hand-off census and read-back
include flow/release.mk

# threshold recovery on a routed level, written beside the flow's database
# for its record; the sign-off database is 6_final.odb
VT_RECOVERY_MARGIN ?= 5
%/6_4_vt.odb: %/6_3_eco.odb flow/vt_recovery.tcl flow/common.tcl
	DESIGN=$(notdir $*) OUT=$* VT_RECOVERY_MARGIN=$(VT_RECOVERY_MARGIN) VT_RECOVERY_ODB=$@ \
	  $(RUN) $*/logs/6_4_vt.log $(OPENROAD) flow/vt_recovery.tcl

# both levels to GDS, the sign-off command on each and the project's own checks
signoff: tile-final top-final handoff
	scripts/full_signoff

# landing checks: vectors, bench and mutants of both levels, the tile through
# global placement with its checks, and the early sign-off of both levels
ci:
	scripts/ci

# the settings of every stage as shell exports, for a stage run by hand
print-env:
	@$(foreach v,PLATFORM_DIR THREADS $(SYNTH_VARS) $(LIB_VARS) $(FLOORPLAN_VARS) $(PDN_VARS) $(mlse_top_PDN_VARS) $(PLACE_VARS) $(TOP_FLOORPLAN_VARS) $(CTS_VARS) $(TRUNK_VARS) TOP_CENTRE_BRANCH $(GRT_VARS) $(ROUTE_VARS) $(ECO_VARS),echo "export $(v)='$($(v))'";)
