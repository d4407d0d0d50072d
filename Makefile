DESIGN ?= tr_tile
BUILD_ROOT ?= build
BUILD_DIR := $(BUILD_ROOT)/$(DESIGN)
THREADS ?= 8
VIEW_STAGE ?= eco
ROUTE_ITERATIONS ?= 64
include flow/$(DESIGN)/config.mk

# HARDENED BLOCKS
# A level with hardened blocks (MACROS in its config.mk) reads their views and merges
# their layouts.
MACRO_VIEWS := $(foreach macro,$(MACROS),$(addprefix $(BUILD_ROOT)/$(macro)/views/$(macro),.lef _slow.lib _typical.lib _fast.lib))
MACRO_LIBS := $(filter %.lib,$(MACRO_VIEWS))
MACRO_GDS := $(foreach macro,$(MACROS),$(BUILD_ROOT)/$(macro)/final.gds)

export BUILD_ROOT DESIGN BUILD_DIR RTL_FILES FLOW_SDC THREADS MACRO_VIEWS MACRO_GDS VIEW_STAGE VIEW_SDC ROUTE_ITERATIONS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAGES := synth floorplan global_place place cts route eco finish views

.PHONY: all $(STAGES) clock_trunk hold_report signoff ci ci_flow ci_signoff ci_function ci_early level_checks FORCE
.DELETE_ON_ERROR:

all: place

include checks/checks.mk
include flow/handoff.mk

# Views or layouts of a hardened block that are missing are built by the block's own
# flow. Those that exist are taken as they are.
$(MACRO_VIEWS) &:
	$(foreach macro,$(MACROS),$(MAKE) DESIGN=$(macro) views &&) true
$(MACRO_GDS) &:
	$(foreach macro,$(MACROS),$(MAKE) DESIGN=$(macro) finish &&) true

# STAGE INPUTS
# A stage reruns when the content of its inputs changes. Its hash file is
# rewritten only then, and the stage's database depends on that file.
COMMON := flow/platform.tcl flow/$(DESIGN)/config.tcl
level_scripts = $(wildcard $(addprefix flow/$(DESIGN)/,$(1)))
OPENROAD_COMMON := $(COMMON) flow/common.tcl $(call level_scripts,flow_constraints.tcl) $(FLOW_SDC) $(MACRO_LIBS)

synth_INPUTS := flow/synth.tcl flow/abc.script $(COMMON) $(RTL_FILES) $(filter %_slow.lib,$(MACRO_LIBS))
floorplan_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
  $(call level_scripts,floorplan.tcl pdn.tcl strap_ends.tcl pins.tcl) $(filter %.lef,$(MACRO_VIEWS)) \
  $(OPENROAD_COMMON) $(BUILD_DIR)/synth.v
global_place_INPUTS := flow/global_place.tcl \
  $(or $(call level_scripts,scan_stitch.tcl),flow/scan_stitch.tcl) $(call level_scripts,lines.tcl) \
  $(OPENROAD_COMMON) \
  $(BUILD_DIR)/floorplan.odb
place_INPUTS := flow/place.tcl flow/reports.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/global_place.odb
cts_INPUTS := flow/cts.tcl flow/reports.tcl $(call level_scripts,clock_tree.tcl clock_trunk.tcl) \
  $(OPENROAD_COMMON) $(BUILD_DIR)/place.odb
route_INPUTS := flow/route.tcl flow/reports.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/cts.odb
eco_INPUTS := flow/eco.tcl flow/reports.tcl $(OPENROAD_COMMON) $(BUILD_DIR)/route.odb
finish_INPUTS := flow/finish.tcl $(OPENROAD_COMMON) $(filter %.lef,$(MACRO_VIEWS)) $(MACRO_GDS) $(BUILD_DIR)/eco.odb
views_INPUTS := flow/views.tcl $(VIEW_SDC) $(firstword $(MODE_SDCS)) $(COMMON) flow/common.tcl $(BUILD_DIR)/$(VIEW_STAGE).odb \
  $(if $(filter route eco,$(VIEW_STAGE)),$(BUILD_DIR)/route.spef)

synth_TOOL := $(YOSYS) -V
route_TOOL := openroad -version; echo "detailed routing passes: $(ROUTE_ITERATIONS)"
OPENROAD_TOOL := openroad -version

define stage_hash
$(BUILD_DIR)/$(1).hash: FORCE $(filter $(BUILD_DIR)/% $(MACRO_VIEWS) $(MACRO_GDS),$($(1)_INPUTS))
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

floorplan global_place place cts route eco: %: $(BUILD_DIR)/%.odb
$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.hash
	$(call run,$(OPENROAD) flow/$*.tcl,$*)

# The routing stage also writes the extracted parasitics.
$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route.odb

# The finished layout takes the names that sign-off reads.
finish: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/finish.hash
	$(call run,$(OPENROAD) flow/finish.tcl,finish)

# The top's clock trunk alone on the floorplan, timed to every tile clock pin.
clock_trunk: $(BUILD_DIR)/floorplan.odb
	$(call run,$(OPENROAD) flow/$(DESIGN)/clock_trunk_timing.tcl,clock_trunk)

# HOLD REPORT
# The hold cells of a stage's database by the endpoints that they delay, and the hold
# checks of the equalizer bus, in reports/STAGE.hold.txt.
HOLD_STAGE ?= final

hold_report:
	$(call run,HOLD_STAGE=$(HOLD_STAGE) $(OPENROAD) flow/hold_report.tcl,hold_report_$(HOLD_STAGE))

# VIEWS
# The abstract and one Liberty view a corner of the routed block (VIEW_STAGE), each
# corner in a session of its own, since with several corners loaded every view gets
# the slow clock-to-output. Each corner's input slews are measured first, in a
# session of their own, with the first mode's driving cells.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

views: $(VIEW_FILES)
$(VIEW_DIR)/$(DESIGN).lef: $(BUILD_DIR)/views.hash
	$(call run,VIEW=abstract $(OPENROAD) flow/views.tcl,views_abstract)
$(VIEW_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/views.hash
	$(call run,VIEW=slews_$* SLEW_SDC=$(firstword $(MODE_SDCS)) $(OPENROAD) flow/views.tcl,views_slews_$*)
	$(call run,VIEW=$* $(OPENROAD) flow/views.tcl,views_$*)

# SIGN-OFF RUN
# Both levels to GDS, the whole sign-off at each, and the project's own checks. The
# layouts are built at the thread count of the recorded runs (runs/signoff.csv),
# since detailed routing differs with the count. The tile's sign-off runs beside the
# top's layout. A failing sign-off does not stop the rest, and the target fails at
# the end if any did. RELEASE=1 judges both levels against the release bars. The
# commit that the run starts from is kept beside its results for the hand-off manifest.
# The hold reports of both final databases follow the checks.
SIGNOFF_THREADS := 12
SIGNOFF_ARGS := -D build=$(BUILD_ROOT) $(if $(filter 1,$(RELEASE)),--release)

.PHONY: layout_tile layout_top signoff_tile signoff_top

layout_tile:
	$(MAKE) DESIGN=tr_tile THREADS=$(SIGNOFF_THREADS) finish views

layout_top: layout_tile
	$(MAKE) DESIGN=oncilla_tr THREADS=$(SIGNOFF_THREADS) finish

signoff_tile: layout_tile
	@mkdir -p $(SIGNOFF_ROOT)
	signoff run signoff/tr_tile.toml $(SIGNOFF_ARGS) -j 3 --out $(SIGNOFF_ROOT)/tr_tile; \
	  echo $$? > $(SIGNOFF_ROOT)/tr_tile.status

signoff_top: layout_top signoff_tile
	signoff run signoff/oncilla_tr.toml $(SIGNOFF_ARGS) -D views=$(BUILD_ROOT)/tr_tile/views \
	  -j $(SIGNOFF_THREADS) --out $(SIGNOFF_ROOT)/oncilla_tr; \
	  echo $$? > $(SIGNOFF_ROOT)/oncilla_tr.status

signoff:
	@mkdir -p $(SIGNOFF_ROOT)
	rm -f $(SIGNOFF_ROOT)/*.status
	echo $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty) > $(SIGNOFF_ROOT)/commit
	$(MAKE) -j 2 signoff_top
	status=0; \
	$(MAKE) -k -j 3 checks || status=1; \
	$(MAKE) DESIGN=tr_tile THREADS=4 hold_report || status=1; \
	$(MAKE) DESIGN=oncilla_tr THREADS=4 hold_report || status=1; \
	for level in tr_tile oncilla_tr; do \
	  echo "$$level: signoff exit $$(cat $(SIGNOFF_ROOT)/$$level.status)"; \
	  [ "$$(cat $(SIGNOFF_ROOT)/$$level.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# CI
# Every level through the stage that CI takes it to (CI_STAGE in its config.mk), in a
# build of its own, where a level's hardened blocks come as views of their placed
# databases. Each level's constraints must all match and constrain every endpoint,
# and its database must meet the floorplan and scan targets. A placed level must
# also be legal and have every supply connected.
CI_ROOT := build/ci

ci:
	$(MAKE) -j2 ci_function ci_early

ci_flow:
	$(MAKE) DESIGN=tr_tile BUILD_ROOT=$(CI_ROOT) VIEW_STAGE=global_place level_checks
	$(MAKE) DESIGN=oncilla_tr BUILD_ROOT=$(CI_ROOT) VIEW_STAGE=global_place level_checks

level_checks: $(BUILD_DIR)/$(CI_STAGE).odb
	$(foreach sdc,$(MODE_SDCS),$(call run,CHECK_STAGE=$(CI_STAGE) CHECK_SDC=$(sdc) $(OPENROAD) flow/check_sdc.tcl,check_$(notdir $(basename $(sdc))));)
	$(if $(filter global_place,$(CI_STAGE)),$(call run,$(OPENROAD) flow/check_place.tcl,check_place))
	CHECK_STAGE=$(CI_STAGE) $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PENDING|NOTE) |^ +chain|passed, | pending$$' $(BUILD_DIR)/logs/check_floorplan.log; exit $$status

# SIGN-OFF
# The installed signoff command judges the lock, the design description, the bench,
# its mutants and coverage at both levels, and each level's constraints and taps on the
# database that CI placed (the top against the tile views that CI wrote).
CI_SIGNOFF := $(CI_ROOT)/signoff

ci_signoff: ci_function ci_early

ci_function:
	signoff lock
	signoff run signoff/tr_tile.toml --only lock,design,bench,mutants,coverage --out $(CI_SIGNOFF)/tr_tile
	signoff run signoff/oncilla_tr.toml --only lock,design,bench,mutants,coverage --out $(CI_SIGNOFF)/oncilla_tr

ci_early: ci_flow
	signoff run signoff/tr_tile.toml --early $(CI_ROOT)/tr_tile/global_place.odb --out $(CI_SIGNOFF)/tr_tile.early
	signoff run signoff/oncilla_tr.toml -D views=$(CI_ROOT)/tr_tile/views \
	  --early $(CI_ROOT)/oncilla_tr/floorplan.odb --out $(CI_SIGNOFF)/oncilla_tr.early
