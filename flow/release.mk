# hand-off release checks
RELEASE_DIR ?= build/handoff
RELEASE_LEVELS := mlse_tile mlse_top
VT_CENSUS := $(foreach level,$(RELEASE_LEVELS) block,$(RELEASE_DIR)/vt_census_$(level).csv)

.PHONY: vt-census handoff-check

vt-census: $(VT_CENSUS)

# make handoff clears RELEASE_DIR, so the census is written after it
$(RELEASE_DIR)/vt_census_mlse_tile.csv: build/mlse_tile/6_final.odb scripts/vt_census
	@mkdir -p $(@D)
	scripts/vt_census mlse_tile $< $@

$(RELEASE_DIR)/vt_census_mlse_top.csv: build/mlse_top/6_final.odb scripts/vt_census
	@mkdir -p $(@D)
	scripts/vt_census mlse_top $< $@

$(RELEASE_DIR)/vt_census_block.csv: $(RELEASE_DIR)/vt_census_mlse_tile.csv $(RELEASE_DIR)/vt_census_mlse_top.csv scripts/vt_census
	scripts/vt_census --block $(wordlist 1,2,$^) $@

handoff-check:
	scripts/handoff_readback $(RELEASE_DIR)
