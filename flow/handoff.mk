# HAND-OFF VIEWS
# The views that chip integration takes of each level, in $(BUILD_ROOT)/handoff/LEVEL/,
# from the signed-off layout in $(BUILD_ROOT). Each level is made by a make of this
# file alone, which has no rules for the layout stages, so the layout is read as it
# stands and never rebuilt for its views.
ifndef HANDOFF_LEVEL

.PHONY: handoff

handoff:
	$(MAKE) -f flow/handoff.mk HANDOFF_LEVEL=tr_tile 'OPENROAD=$(OPENROAD)'
	$(MAKE) -f flow/handoff.mk HANDOFF_LEVEL=oncilla_tr 'OPENROAD=$(OPENROAD)'

else

BUILD_ROOT ?= build
SIGNOFF_ROOT ?= build/signoff
THREADS ?= 8
VIEW_STAGE ?= eco
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)

# LEVEL SETTINGS
# The calling make exports the settings of its own level, so those that differ
# between levels are cleared before this level's own are read.
override DESIGN := $(HANDOFF_LEVEL)
MACROS :=
VIEW_SDC :=
include flow/$(DESIGN)/config.mk

BUILD_DIR := $(BUILD_ROOT)/$(DESIGN)
MACRO_VIEWS := $(foreach macro,$(MACROS),$(addprefix $(BUILD_ROOT)/$(macro)/views/$(macro),.lef _slow.lib _typical.lib _fast.lib))
MACRO_LIBS := $(filter %.lib,$(MACRO_VIEWS))
HANDOFF_DIR := $(BUILD_ROOT)/handoff/$(DESIGN)

export BUILD_ROOT DESIGN BUILD_DIR THREADS MACRO_VIEWS HANDOFF_DIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:

CORNERS := slow typical fast
MODES := $(notdir $(basename $(MODE_SDCS)))
LAYOUT := $(BUILD_DIR)/final.odb
SCRIPTS := flow/handoff.tcl flow/common.tcl flow/platform.tcl flow/$(DESIGN)/config.tcl
SPEF := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
NETLISTS := $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v
LIBERTY := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
SDCS := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(LIBERTY) $(NETLISTS) $(SPEF) $(SDCS)

run = @mkdir -p $(BUILD_DIR)/logs; \
  $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(2).log; exit 1; }

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES)

# SIGNED-OFF INPUTS
OWN_VIEWS := $(if $(VIEW_SDC),$(addprefix $(BUILD_DIR)/views/$(DESIGN),.lef $(CORNERS:%=_%.lib)))

$(LAYOUT) $(BUILD_DIR)/final.gds $(OWN_VIEWS) $(MACRO_VIEWS):
	@echo "handoff: $@ is missing. The views are made from the signed-off layout in $(BUILD_ROOT) as it stands, and no layout stage is run for them." >&2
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

# ABSTRACT AND TIMING MODELS
# A level whose flow writes its own views (VIEW_SDC) passes those on, because its
# parent was built and signed off against them. They must be newer than the database
# they were written from.
ifdef VIEW_SDC
$(HANDOFF_DIR)/$(DESIGN).lef $(LIBERTY): $(HANDOFF_DIR)/%: $(BUILD_DIR)/views/%
	@test $< -nt $(BUILD_DIR)/$(VIEW_STAGE).odb || \
	  { echo "handoff: $< is older than $(BUILD_DIR)/$(VIEW_STAGE).odb; run make DESIGN=$(DESIGN) views first." >&2; exit 1; }
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

lef_source = copy of views/$(DESIGN).lef (write_abstract_lef of $(VIEW_STAGE).odb)
lib_source = copy of views/$(DESIGN)_$(1).lib (write_timing_model of $(VIEW_STAGE).odb with $(VIEW_SDC))
else
VIEW_SDC := constraints/$(DESIGN)/views.sdc

$(HANDOFF_DIR)/$(DESIGN).lef: $(LAYOUT) $(SCRIPTS)
	$(call run,HANDOFF_VIEW=abstract $(OPENROAD) flow/handoff.tcl,handoff_abstract)

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(LAYOUT) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(VIEW_SDC) $(MACRO_LIBS) $(SCRIPTS)
	$(call run,HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_SDC=$(VIEW_SDC) $(OPENROAD) flow/handoff.tcl,handoff_$*)

lef_source = write_abstract_lef of final.odb
lib_source = write_timing_model of final.odb and $(DESIGN)_$(1).spef with $(VIEW_SDC)$(foreach macro,$(MACROS), and $(macro)_$(1).lib)
endif

# MODE CONSTRAINTS
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)/%.sdc $(LAYOUT) $(SPEF) $(MACRO_LIBS) $(SCRIPTS)
	$(call run,HANDOFF_VIEW=constraints HANDOFF_MODE=$* HANDOFF_SDC=$< $(OPENROAD) flow/handoff.tcl,handoff_$*)

# MANIFEST
# One row a file. The commit is that of the checkout when the manifest is written,
# marked dirty when the checkout differs from it, and the build folder is where
# final.odb resolves to.
row = echo "$(1),$(DESIGN),$(2),$(3),$(4),$$build,$$commit";

$(HANDOFF_DIR)/manifest.csv:
	@commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	build=$$(dirname $$(readlink -f $(LAYOUT))); \
	{ echo "file,level,view,corner or mode,made from,build folder,commit"; \
	  $(call row,$(DESIGN).gds,GDS,,copy of final.gds) \
	  $(call row,$(DESIGN).lef,LEF abstract,,$(lef_source)) \
	  $(foreach corner,$(CORNERS),$(call row,$(DESIGN)_$(corner).lib,Liberty,$(corner),$(call lib_source,$(corner)))) \
	  $(call row,$(DESIGN).v,Verilog netlist without supplies,,write_verilog of final.odb) \
	  $(call row,$(DESIGN)_pg.v,Verilog netlist with supplies,,write_verilog of final.odb) \
	  $(foreach corner,$(CORNERS),$(call row,$(DESIGN)_$(corner).spef,SPEF,$(corner),copy of sign-off's parasitics/$(SIGNOFF_CORNER_$(corner)).spef from $(SIGNOFF_ROOT)/$(DESIGN))) \
	  $(foreach mode,$(MODES),$(call row,$(DESIGN)_$(mode).sdc,SDC,$(mode),write_sdc of final.odb with constraints/$(DESIGN)/$(mode).sdc and propagated clocks)) \
	} > $@
	@cat $@

endif
