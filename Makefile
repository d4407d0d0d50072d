DESIGN ?= tr_tile
BUILD_DIR := build/$(DESIGN)
include flow/$(DESIGN)/config.mk

export DESIGN BUILD_DIR RTL_FILES FLOW_SDC
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads 8
STAGES := synth floorplan global_place place cts route finish

.PHONY: all $(STAGES) ci FORCE
.DELETE_ON_ERROR:

all: place

# STAGE INPUTS
# A stage reruns when the content of its inputs changes. Its hash file is
# rewritten only then, and the stage's database depends on that file.
COMMON := flow/platform.tcl flow/$(DESIGN)/config.tcl
OPENROAD_COMMON := $(COMMON) flow/common.tcl $(FLOW_SDC)

synth_INPUTS := flow/synth.tcl flow/abc.script $(COMMON) $(RTL_FILES)
floorplan_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/$(DESIGN)/floorplan.tcl \
  $(OPENROAD_COMMON) $(BUILD_DIR)/synth.v
global_place_INPUTS := flow/global_place.tcl flow/scan_stitch.tcl $(OPENROAD_COMMON) \
  $(BUILD_DIR)/floorplan.odb
place_INPUTS := flow/place.tcl flow/reports.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/global_place.odb
cts_INPUTS := flow/cts.tcl flow/reports.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/place.odb
route_INPUTS := flow/route.tcl flow/reports.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/cts.odb
finish_INPUTS := flow/finish.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/route.odb

synth_TOOL := $(YOSYS) -V
OPENROAD_TOOL := openroad -version

define stage_hash
$(BUILD_DIR)/$(1).hash: FORCE $(filter $(BUILD_DIR)/%,$($(1)_INPUTS))
	@mkdir -p $(BUILD_DIR)/logs
	@{ $(or $($(1)_TOOL),$(OPENROAD_TOOL)); sha256sum $($(1)_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach stage,$(STAGES),$(eval $(call stage_hash,$(stage))))

FORCE:

# STAGES
run = $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(2).log; exit 1; }

synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)

floorplan global_place place cts route: %: $(BUILD_DIR)/%.odb
$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.hash
	$(call run,$(OPENROAD) flow/$*.tcl,$*)

# The finished layout takes the names that sign-off reads.
finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/finish.hash
	$(call run,$(OPENROAD) flow/finish.tcl,finish)

# CI
# The flow through global placement, held to constraints that all match and
# constrain every endpoint, a legal placement and connected supplies.
ci: $(BUILD_DIR)/global_place.odb
	$(foreach sdc,$(MODE_SDCS),$(call run,CHECK_SDC=$(sdc) $(OPENROAD) flow/check_sdc.tcl,check_$(notdir $(basename $(sdc))));)
	$(call run,$(OPENROAD) flow/check_place.tcl,check_place)
