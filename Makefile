# ---------------------------------------------------------------
# Makefile  dpd_adapter flow stages and checks
# ---------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk

FLOW_HOME      ?= /opt/orfs/flow

FLOW_THREADS   ?= 8
SIGNOFF_CONFIG ?= signoff/dpd_adapter.toml
SIGNOFF_FLAGS  ?=

BUILD        ?= build/flow
FLOW_VARIANT ?= base
HASHES       := $(BUILD)/hashes
LOGS         := $(BUILD)/logs
REPORTS      := $(BUILD)/reports
KIT          := build/kit/asap7/withdrawn_views.txt

ORFS_WORK    := $(CURDIR)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dpd_adapter/$(FLOW_VARIANT)
ORFS_MAKE     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
                DONT_USE_CELLS="$(DONT_USE_LIST)"

export FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_LIBS_SLOW FLOW_LIBS_FAST FLOW_THREADS
export FLOW_UTILIZATION FLOW_ASPECT FLOW_CORE_WIDTH FLOW_CORE_HEIGHT FLOW_MACRO_CHANNEL FLOW_MACRO_HALO
export FLOW_MIN_LAYER FLOW_MAX_LAYER FLOW_SCAN_CHAINS FLOW_SAMPLE_CHAINS FLOW_SCAN_LENGTH
export FLOW_PLACE_DENSITY FLOW_PLACE_TIMING FLOW_DONT_USE
export FLOW_SDC     = $(CURDIR)/constraints/func.sdc
export FLOW_REPORTS = $(CURDIR)/$(REPORTS)

.PHONY: all kit synth floorplan taps scan pdn place scan_stitch resize detail_place \
        signoff ci ci-model ci-signoff check-lanes ci-flow ci-early ci-floorplan check-shapes power-sources picture clean FORCE
all: detail_place

# =============================================================
# Content hashes
# =============================================================
# A stage reruns only when the content of its inputs or the value of its
# settings changes: its hash file is rewritten only then, and make
# compares the stage's output with the hash file's date. Paths are kept
# relative to the checkout, so that a build folder serves any clone.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sed 's|$(CURDIR)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# =============================================================
# Kit copy without the withdrawn SRAM
# =============================================================
kit: $(KIT)
$(KIT): build/kit/kit.sha
	flow/kit_setup.sh build/kit/asap7
build/kit/kit.sha: flow/kit_setup.sh FORCE
	$(call content_hash,$(FLOW_HOME))

# =============================================================
# Synthesis
# =============================================================
# The OpenROAD reader refuses 'signed' on the ports of kept modules, which
# carries no meaning in a mapped netlist, so it is taken out.
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(HASHES)/synth.sha
	@mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)/{results,logs,objects,reports}/asap7/dpd_adapter/$(FLOW_VARIANT)
	$(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	sed -E 's/^(\s*(input|output|inout|wire|reg))\s+signed\s/\1 /' $(ORFS_RESULTS)/1_2_yosys.v > $@.partial
	scripts/check_shapes $@.partial
	mv $@.partial $@
SYNTH_SETTINGS = $(VERILOG_FILES) $(CORNER) $(ASAP7_USE_VT) $(ABC_CLOCK_PERIOD_IN_PS) $(ADDER_MAP_FILE) \
                 $(SYNTH_ARGS) $(SYNTH_WRAPPED_OPERATORS) $(SYNTH_WRAPPED_ADDERS) $(SYNTH_WRAPPED_MULTIPLIERS) $(SYNTH_HIERARCHICAL) $(SYNTH_MINIMUM_KEEP_SIZE) $(ADDITIONAL_LIBS) $(DONT_USE_LIST)
$(HASHES)/synth.sha: $(KIT) $(VERILOG_FILES) FORCE
	$(call content_hash,$(SYNTH_SETTINGS))

# =============================================================
# Project stages
# =============================================================
# stage name, input, script, settings, further inputs
define stage
$(BUILD)/$(1).odb: $(HASHES)/$(1).sha
	@mkdir -p $(LOGS) $(REPORTS)
	FLOW_INPUT=$(2) FLOW_NETLIST=$(2) FLOW_OUTPUT=$$@.partial \
	    openroad -no_splash -threads $(FLOW_THREADS) -exit flow/scripts/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
	mv $$@.partial $$@
$(HASHES)/$(1).sha: $(2) flow/scripts/$(3).tcl flow/scripts/views.tcl constraints/func.sdc $(5) FORCE
	$$(call content_hash,$(4))
endef

$(eval $(call stage,2_floorplan,$(BUILD)/1_synth.v,floorplan,$(FLOW_CORE_WIDTH) $(FLOW_CORE_HEIGHT) $(FLOW_MACRO_CHANNEL) $(FLOW_MACRO_HALO)))
$(eval $(call stage,3_taps,$(BUILD)/2_floorplan.odb,taps,$(FLOW_MACRO_HALO)))
$(eval $(call stage,4_scan,$(BUILD)/3_taps.odb,scan_swap,))
$(eval $(call stage,5_pdn,$(BUILD)/4_scan.odb,pdn,$(FLOW_MACRO_HALO)))
$(eval $(call stage,6_global_place,$(BUILD)/5_pdn.odb,global_place,$(FLOW_PLACE_DENSITY) $(FLOW_PLACE_TIMING) $(FLOW_DONT_USE)))
$(eval $(call stage,7_scan_stitch,$(BUILD)/6_global_place.odb,scan_stitch,$(FLOW_SCAN_CHAINS) $(FLOW_SAMPLE_CHAINS) $(FLOW_SCAN_LENGTH)))
$(eval $(call stage,8_resize,$(BUILD)/7_scan_stitch.odb,resize,$(FLOW_DONT_USE)))
$(eval $(call stage,9_detail_place,$(BUILD)/8_resize.odb,detail_place,))

floorplan:    $(BUILD)/2_floorplan.odb
taps:         $(BUILD)/3_taps.odb
scan:         $(BUILD)/4_scan.odb
pdn:          $(BUILD)/5_pdn.odb
place:        $(BUILD)/6_global_place.odb
scan_stitch:  $(BUILD)/7_scan_stitch.odb
resize:       $(BUILD)/8_resize.odb
detail_place: $(BUILD)/9_detail_place.odb

# =============================================================
# Clock tree, routing, final views and ECO
# =============================================================
include flow/backend.mk

# =============================================================
# Checks
# =============================================================
check-shapes: $(BUILD)/1_synth.v
	scripts/check_shapes $<

power-sources: $(BUILD)/5_pdn.odb
	@mkdir -p $(REPORTS)
	FLOW_INPUT=$< FLOW_OUTPUT=$(REPORTS)/power_sources.toml openroad -no_splash -exit flow/scripts/power_sources.tcl

# The outlines are drawn by KLayout, since the OpenROAD viewer writes no
# image without a display on this machine.
picture: $(BUILD)/9_detail_place.odb
	@mkdir -p runs
	FLOW_INPUT=$< FLOW_OUTLINES=$(BUILD)/placed_outlines.txt openroad -no_splash -exit flow/scripts/picture.tcl
	klayout -b -rd outlines=$(BUILD)/placed_outlines.txt -rd image=runs/placed.png -r flow/scripts/picture.py

# =============================================================
# Continuous integration
# =============================================================
ci: ci-model ci-signoff check-lanes ci-flow ci-early ci-floorplan

ci-model:
	python3 -m pytest -q model/test_model.py

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(FLOW_THREADS)

# The bench's runs at 5 and 6 lanes, which the design's default of 4 never
# builds, then the check's bad input, a six-lane fault that it must catch
# (exit 1: a bench run failed; exit 2 would be a check that could not run).
check-lanes:
	scripts/check_lanes --jobs $(FLOW_THREADS) --work $(CHECKS)/lanes
	rc=0; scripts/check_lanes --lanes 6 --mutation tests/cases/lanes_commit_inverted.txt \
	    --jobs $(FLOW_THREADS) --work $(CHECKS)/lanes_case || rc=$$?; test $$rc -eq 1

ci-flow: $(BUILD)/7_scan_stitch.odb check-shapes

ci-early: $(BUILD)/7_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

ci-floorplan: $(BUILD)/7_scan_stitch.odb
	scripts/check_floorplan $<

# =============================================================
# Sign-off
# =============================================================
# Every stage from synthesis to the GDS and the hand-off views, the whole
# sign-off run, then the own checks; make stops at the first failure.
signoff: views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(FLOW_THREADS) --out build/signoff/$(notdir $(BUILD)) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-cases check-vt check-four-state check-scan check-clock check-coef-hold

clean:
	rm -rf $(BUILD) $(ORFS_WORK)
