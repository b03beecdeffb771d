# Barasat-JPE implementation flow
#
# Every stage keeps a hash of its inputs beside its output (STAGE.sha256), and reruns
# when that hash changes. File dates play no part.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build
export TMPDIR ?= /tmp

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_FILES := $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/platforms/asap7/config.mk
RTL := $(sort $(wildcard rtl/*.sv))

# $(1) level
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" SLICE_VIEWS=$(BUILD)/pack_slice/results/views \
  RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects
endef

# $(1) hash file, $(2) inputs; the file is rewritten only when the hash changes
define stamp
@mkdir -p $(dir $(1))
@{ echo "$(DONT_USE) $(NUM_CORES)"; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: all FORCE
all: slice-place top-place

# pack_slice
SLICE := $(BUILD)/pack_slice/results
SLICE_SCRIPTS := flow/pack_slice/config.mk constraints/pack_slice.func.sdc $(ORFS_FILES)

.PHONY: slice-synth slice-floorplan slice-place slice-abstract
slice-synth: $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-abstract: $(SLICE)/views/pack_slice.lef

$(SLICE)/synth.sha256: FORCE
	$(call stamp,$@,$(RTL) $(SLICE_SCRIPTS) flow/scripts/scan_swap.tcl)
$(SLICE)/1_synth.odb: $(SLICE)/synth.sha256
	$(call orfs,pack_slice) clean_synth
	$(call orfs,pack_slice) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_4_scan_swap

$(SLICE)/floorplan.sha256: $(SLICE)/1_synth.odb FORCE
	$(call stamp,$@,$(SLICE)/1_synth.odb $(SLICE_SCRIPTS) flow/scripts/outline.tcl flow/scripts/slice_floorplan.tcl flow/scripts/slice_pdn.tcl)
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sha256
	$(call orfs,pack_slice) do-floorplan

$(SLICE)/place.sha256: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$@,$(SLICE)/2_floorplan.odb $(SLICE_SCRIPTS) flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/report_placed.tcl)
$(SLICE)/3_place.odb: $(SLICE)/place.sha256
	$(call orfs,pack_slice) do-place

# Timing views of the placed slice, one session a corner, with an undriven clock port
$(SLICE)/views/abstract.sha256: $(SLICE)/3_place.odb FORCE
	$(call stamp,$@,$(SLICE)/3_place.odb $(SLICE_SCRIPTS) flow/scripts/write_views.tcl)
$(SLICE)/views/pack_slice.lef: $(SLICE)/views/abstract.sha256
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  VIEWS_CORNER=slow VIEWS_DIR=$(SLICE)/views
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  VIEWS_CORNER=typical VIEWS_DIR=$(SLICE)/views
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  VIEWS_CORNER=fast VIEWS_DIR=$(SLICE)/views

# barasat_jpe
TOP := $(BUILD)/barasat_jpe/results
TOP_SCRIPTS := flow/barasat_jpe/config.mk constraints/barasat_jpe.func.sdc $(ORFS_FILES)
SLICE_VIEWS := $(SLICE)/views/pack_slice.lef $(SLICE)/views/pack_slice_slow.lib \
  $(SLICE)/views/pack_slice_typical.lib $(SLICE)/views/pack_slice_fast.lib

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

$(TOP)/synth.sha256: $(SLICE)/views/pack_slice.lef FORCE
	$(call stamp,$@,$(RTL) $(TOP_SCRIPTS) $(SLICE_VIEWS) flow/scripts/scan_swap.tcl flow/scripts/slice_blackbox.tcl)
$(TOP)/1_synth.odb: $(TOP)/synth.sha256
	$(call orfs,barasat_jpe) clean_synth
	$(call orfs,barasat_jpe) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_4_scan_swap

$(TOP)/floorplan.sha256: $(TOP)/1_synth.odb FORCE
	$(call stamp,$@,$(TOP)/1_synth.odb $(TOP_SCRIPTS) flow/scripts/outline.tcl flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha256
	$(call orfs,barasat_jpe) do-floorplan

$(TOP)/place.sha256: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$@,$(TOP)/2_floorplan.odb $(TOP_SCRIPTS) flow/scripts/scan_stitch.tcl flow/scripts/release_regions.tcl \
	  flow/scripts/place_repair.tcl flow/scripts/report_placed.tcl)
$(TOP)/3_place.odb: $(TOP)/place.sha256
	$(call orfs,barasat_jpe) do-place

# placed levels against the floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	LEVEL=pack_slice DATABASE=$(SLICE)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=barasat_jpe DATABASE=$(TOP)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan-slice
check-floorplan-slice: $(SLICE)/3_place.odb
	LEVEL=pack_slice DATABASE=$(SLICE)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# protocol models, outside CI
include murphi/model.mk
