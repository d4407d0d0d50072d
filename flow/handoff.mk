# HAND-OFF VIEWS
# The views that chip integration takes of each level, in $(BUILD_ROOT)/handoff/LEVEL/,
# from the signed-off layout in $(BUILD_ROOT), followed by the checks of those views.
# Each level is made by a make of this file alone, which has no rules for the layout
# stages, so the layout is read as it stands and never rebuilt for its views.
ifndef HANDOFF_LEVEL

.PHONY: handoff view_checks view_checks_damaged

handoff:
	$(MAKE) -f flow/handoff.mk HANDOFF_LEVEL=tr_tile 'OPENROAD=$(OPENROAD)' level_views
	$(MAKE) -f flow/handoff.mk HANDOFF_LEVEL=oncilla_tr 'OPENROAD=$(OPENROAD)' level_views
	$(MAKE) view_checks

view_checks:
	status=0; \
	for level in tr_tile oncilla_tr; do \
	  $(MAKE) -f flow/handoff.mk HANDOFF_LEVEL=$$level level_view_checks || status=1; \
	done; \
	exit $$status

# Each view check run once on a damaged copy of a view, where it must fail.
view_checks_damaged:
	status=0; \
	for level in tr_tile oncilla_tr; do \
	  $(MAKE) -f flow/handoff.mk HANDOFF_LEVEL=$$level level_view_checks_damaged || status=1; \
	done; \
	exit $$status

else

BUILD_ROOT ?= build
SIGNOFF_ROOT ?= build/signoff
THREADS ?= 8
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
PYTHON ?= python3

# LEVEL SETTINGS
# The calling make exports the settings of its own level, so those that differ
# between levels are cleared before this level's own are read.
override DESIGN := $(HANDOFF_LEVEL)
MACROS :=
include flow/$(DESIGN)/config.mk

BUILD_DIR := $(BUILD_ROOT)/$(DESIGN)
MACRO_VIEWS := $(foreach macro,$(MACROS),$(addprefix $(BUILD_ROOT)/$(macro)/views/$(macro),.lef _slow.lib _typical.lib _fast.lib))
MACRO_LIBS := $(filter %.lib,$(MACRO_VIEWS))
HANDOFF_DIR := $(BUILD_ROOT)/handoff/$(DESIGN)
CHECK_DIR := $(BUILD_ROOT)/checks/views/$(DESIGN)

export BUILD_ROOT DESIGN BUILD_DIR THREADS MACRO_VIEWS HANDOFF_DIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:
.PHONY: level_views level_view_checks level_view_checks_damaged

CORNERS := slow typical fast
MODES := $(notdir $(basename $(MODE_SDCS)))
LAYOUT := $(BUILD_DIR)/final.odb
SCRIPTS := flow/handoff.tcl flow/model_libraries.tcl flow/common.tcl flow/platform.tcl flow/$(DESIGN)/config.tcl
SPEF := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
NETLISTS := $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v
LIBERTY := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(foreach side,late early,$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner)_$(side).lib)))
SDCS := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(LIBERTY) $(NETLISTS) $(SPEF) $(SDCS)

run = @mkdir -p $(BUILD_DIR)/logs; \
  $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(2).log; exit 1; }

level_views: $(HANDOFF_DIR)/manifest.csv
$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES)

# SIGNED-OFF INPUTS
# The sign-off run keeps the commit that it started from in SIGNOFF_ROOT/commit.
$(LAYOUT) $(BUILD_DIR)/final.gds $(MACRO_VIEWS):
	@echo "handoff: $@ is missing. The views are made from the signed-off layout in $(BUILD_ROOT) as it stands, and no layout stage is run for them." >&2
	@exit 1

$(SIGNOFF_ROOT)/commit:
	@echo "handoff: $@ is missing. It names the commit of the sign-off run (make signoff) that made this layout." >&2
	@exit 1

# LAYOUT
$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(NETLISTS) &: $(LAYOUT) $(SCRIPTS)
	$(call run,HANDOFF_VIEW=netlist $(OPENROAD) flow/handoff.tcl,handoff_netlist)

# The parasitics are sign-off's own extraction of the same layout, one file a corner.
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_typical := TT
SIGNOFF_CORNER_fast := FF
SIGNOFF_SPEF := $(foreach corner,$(CORNERS),$(SIGNOFF_ROOT)/$(DESIGN)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)

$(SIGNOFF_SPEF):
	@echo "handoff: $@ is missing. The parasitics come from the sign-off run of this layout (make signoff)." >&2
	@exit 1

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(LAYOUT) $(SIGNOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	@test $(SIGNOFF_ROOT)/$(DESIGN)/parasitics/$(SIGNOFF_CORNER_$*).spef -nt $(LAYOUT) || \
	  { echo "handoff: the sign-off run in $(SIGNOFF_ROOT)/$(DESIGN) is older than $(LAYOUT)." >&2; exit 1; }
	cp $(SIGNOFF_ROOT)/$(DESIGN)/parasitics/$(SIGNOFF_CORNER_$*).spef $@

# ABSTRACT
# The whole outline is obstructed on every layer that the level uses, apart from its
# signal pins with room to reach them and its supply pins on its top supply layer. The
# tile's abstract that the top's own flow reads (views/tr_tile.lef) is another file.
$(HANDOFF_DIR)/$(DESIGN).lef: $(LAYOUT) flow/abstract.tcl $(SCRIPTS)
	$(call run,$(OPENROAD) flow/abstract.tcl,handoff_abstract)

# TIMING MODELS
# One model a mode and corner, each written in a session of its own, since with
# several corners loaded every model gets the slow clock-to-output. A model is a pair
# of libraries, the late arcs and the early ones, both with the block's OCV. The
# mode's model constraints (views_MODE.sdc) hold the mode's case analysis, periods
# and derates, without driving cells.
define model_rule
$(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2)_late.lib $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2)_early.lib &: $(LAYOUT) $(HANDOFF_DIR)/$(DESIGN)_$(2).spef constraints/$(DESIGN)/views_$(1).sdc $(BUILD_DIR)/handoff/port_slews_$(2).tcl $(filter %_$(2).lib,$(MACRO_LIBS)) $(SCRIPTS)
	$$(call run,HANDOFF_VIEW=liberty HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=constraints/$(DESIGN)/views_$(1).sdc PORT_SLEWS=$(BUILD_DIR)/handoff/port_slews_$(2).tcl $(OPENROAD) flow/handoff.tcl,handoff_$(1)_$(2))
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# The input ports' slews are measured with the first mode's sign-off constraints.
$(BUILD_DIR)/handoff/port_slews_%.tcl: $(LAYOUT) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(firstword $(MODE_SDCS)) $(MACRO_LIBS) $(SCRIPTS)
	@mkdir -p $(BUILD_DIR)/handoff
	$(call run,HANDOFF_VIEW=port_slews HANDOFF_CORNER=$* HANDOFF_SDC=$(firstword $(MODE_SDCS)) PORT_SLEWS=$@ $(OPENROAD) flow/handoff.tcl,handoff_port_slews_$*)

# MODE CONSTRAINTS
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)/%.sdc $(LAYOUT) $(SPEF) $(MACRO_LIBS) $(SCRIPTS)
	$(call run,HANDOFF_VIEW=constraints HANDOFF_MODE=$* HANDOFF_SDC=$< $(OPENROAD) flow/handoff.tcl,handoff_$*)

# MANIFEST
# One row a file. The layout's commit is that of the sign-off run. The views' commit is
# that of the checkout when the manifest is written, marked dirty when the checkout
# differs from it, and the build folder is where final.odb resolves to.
lib_source = write_timing_model of final.odb and $(DESIGN)_$(2).spef with constraints/$(DESIGN)/views_$(1).sdc$(foreach macro,$(MACROS), and $(macro)_$(2).lib); $(3) arcs measured again with the derates; inputs at the sign-off driver's slew without its delay
row = echo "$(1),$(DESIGN),$(2),$(3),$(4),$$build,$$layout,$$commit";

$(HANDOFF_DIR)/manifest.csv: $(SIGNOFF_ROOT)/commit
	@commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	layout=$$(cat $(SIGNOFF_ROOT)/commit); \
	build=$$(dirname $$(readlink -f $(LAYOUT))); \
	{ echo "file,level,view,corner or mode,made from,build folder,layout commit,views commit"; \
	  $(call row,$(DESIGN).gds,GDS,,copy of final.gds) \
	  $(call row,$(DESIGN).lef,LEF abstract,,flow/abstract.tcl on final.odb: outline obstructed on every layer used; signal pins and top-layer supply pins open) \
	  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(foreach side,late early,$(call row,$(DESIGN)_$(mode)_$(corner)_$(side).lib,Liberty,$(mode) $(corner) $(side),$(call lib_source,$(mode),$(corner),$(side)))))) \
	  $(call row,$(DESIGN).v,Verilog netlist without supplies,,write_verilog of final.odb) \
	  $(call row,$(DESIGN)_pg.v,Verilog netlist with supplies,,write_verilog of final.odb) \
	  $(foreach corner,$(CORNERS),$(call row,$(DESIGN)_$(corner).spef,SPEF,$(corner),copy of sign-off's parasitics/$(SIGNOFF_CORNER_$(corner)).spef from $(SIGNOFF_ROOT)/$(DESIGN))) \
	  $(foreach mode,$(MODES),$(call row,$(DESIGN)_$(mode).sdc,SDC,$(mode),write_sdc of final.odb with constraints/$(DESIGN)/$(mode).sdc and propagated clocks)) \
	} > $@
	@cat $@

# VIEW CHECKS
# Every view names the same ports, the timing models agree with the netlist timed with
# sign-off's parasitics, and the abstract covers the outline with every pin reachable.
# Each check writes its report to CHECK_DIR and all three run before the result.
level_view_checks: $(HANDOFF_DIR)/manifest.csv
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(PYTHON) checks/view_ports.py $(HANDOFF_DIR) $(DESIGN) > $(CHECK_DIR)/view_ports.log 2>&1 || status=1; \
	tail -1 $(CHECK_DIR)/view_ports.log; \
	$(PYTHON) checks/abstract.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --level $(DESIGN) \
	  > $(CHECK_DIR)/abstract.log 2>&1 || status=1; \
	tail -1 $(CHECK_DIR)/abstract.log; \
	checks/timing_models.sh $(HANDOFF_DIR) $(DESIGN) $(CHECK_DIR)/timing_models || status=1; \
	exit $$status

# DAMAGED VIEWS
# A pin dropped from the LEF and one renamed in a Liberty view, a signal pin buried
# under an obstruction, and a model with one arc removed and one with an arc 20 ps
# late. Each script passes only when its check fails on the damage itself.
DAMAGED_DIR := $(CHECK_DIR)/damaged

level_view_checks_damaged: $(HANDOFF_DIR)/manifest.csv
	@mkdir -p $(DAMAGED_DIR)
	@status=0; \
	checks/view_ports_damaged.sh $(HANDOFF_DIR) $(DESIGN) $(DAMAGED_DIR)/view_ports > $(DAMAGED_DIR)/view_ports.log 2>&1 || status=1; \
	tail -1 $(DAMAGED_DIR)/view_ports.log; \
	PYTHON_EXE=$(PYTHON) checks/abstract_damaged.sh $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(DESIGN) \
	  $(DAMAGED_DIR)/abstract > $(DAMAGED_DIR)/abstract.log 2>&1 || status=1; \
	tail -1 $(DAMAGED_DIR)/abstract.log; \
	checks/timing_models_damaged.sh $(HANDOFF_DIR) $(DESIGN) $(DAMAGED_DIR)/timing_models \
	  > $(DAMAGED_DIR)/timing_models.log 2>&1 || status=1; \
	tail -2 $(DAMAGED_DIR)/timing_models.log; \
	exit $$status

endif
