# Barasat-JPE implementation flow
#
# Every stage keeps a hash of its inputs beside its output (STAGE.sha256), and reruns
# when that hash changes. File dates play no part.

FLOW_HOME ?= /opt/orfs/flow
# Placement and routing results depend on the thread count, which is part of every stage hash.
NUM_CORES ?= 8
BUILD := build
export TMPDIR ?= /tmp

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin. After the scan swap, repair may size scan flops and clock
# gates, but never picks a plain flop or a negative-edge scan flop. The platform's
# fractional cells stay barred, except the HB delay cells, which hold repair needs at
# every SRAM input.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* INVxp*_ASAP7* \
  MAJIxp*_ASAP7* HAxp*_ASAP7* *DC_ASAP7* DFF* SDFL*

ORFS_FILES := $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/platforms/asap7/config.mk
RTL := $(sort $(wildcard rtl/*.sv))

# $(1) level, $(2) list of cells not to use
define orfs_with
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(2)" SLICE_VIEWS=$(BUILD)/pack_slice/results/views \
  RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects
endef
orfs = $(call orfs_with,$(1),$(DONT_USE))
orfs_synth = $(call orfs_with,$(1),$(DONT_USE_SYNTH))

# $(1) hash file, $(2) inputs; the file is rewritten only when the hash changes
define stamp
@mkdir -p $(dir $(1))
@{ echo "$(DONT_USE_SYNTH) $(DONT_USE) $(NUM_CORES)"; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: all FORCE
all: slice-place top-place

# pack_slice
SLICE := $(BUILD)/pack_slice/results
SLICE_SCRIPTS := flow/pack_slice/config.mk constraints/pack_slice.func.sdc $(ORFS_FILES)
SLICE_RTL := $(addprefix rtl/,jpe_pkg.sv pack_slice.sv bc_capture.sv run_merge.sv send_buffer.sv \
  send_link.sv return_link.sv rank_reorder.sv beat_fifo.sv clock_gate.sv sram_256x128.sv)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-eco slice-final slice-abstract
slice-synth: $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/5_route.odb
slice-eco: $(SLICE)/5_4_eco.odb
slice-final: $(SLICE)/6_final.gds
slice-abstract: $(SLICE)/views/pack_slice.lef

$(SLICE)/synth.sha256: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SLICE_SCRIPTS) flow/scripts/scan_swap.tcl flow/scripts/flow_constraints.tcl)
$(SLICE)/1_synth.odb: $(SLICE)/synth.sha256
	$(call orfs_synth,pack_slice) clean_synth
	$(call orfs_synth,pack_slice) do-yosys-canonicalize do-yosys do-1_synth
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_4_scan_swap

$(SLICE)/floorplan.sha256: $(SLICE)/1_synth.odb FORCE
	$(call stamp,$@,$(SLICE)/1_synth.odb $(SLICE_SCRIPTS) flow/pack_slice/floorplan.mk flow/scripts/slice_floorplan.tcl flow/scripts/slice_pdn.tcl)
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sha256
	$(call orfs,pack_slice) do-floorplan

$(SLICE)/place.sha256: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$@,$(SLICE)/2_floorplan.odb $(SLICE_SCRIPTS) flow/pack_slice/place.mk flow/scripts/scan_stitch.tcl flow/scripts/release_regions.tcl flow/scripts/place_repair.tcl flow/scripts/report_placed.tcl)
$(SLICE)/3_place.odb: $(SLICE)/place.sha256
	$(call orfs,pack_slice) do-place

$(SLICE)/cts.sha256: $(SLICE)/3_place.odb FORCE
	$(call stamp,$@,$(SLICE)/3_place.odb $(SLICE_SCRIPTS) flow/pack_slice/cts.mk flow/scripts/cts_prepare.tcl flow/scripts/cts_finish.tcl)
$(SLICE)/4_cts.odb: $(SLICE)/cts.sha256
	$(call orfs,pack_slice) do-cts

$(SLICE)/route.sha256: $(SLICE)/4_cts.odb FORCE
	$(call stamp,$@,$(SLICE)/4_cts.odb $(SLICE_SCRIPTS) flow/pack_slice/route.mk)
$(SLICE)/5_route.odb: $(SLICE)/route.sha256
	$(call orfs,pack_slice) do-route

# Hold and slew ECO on the routed slice. ORFS makes 5_route.odb a copy of its last
# route step, 5_3_fillcell.odb. The ECO reads that step and its result takes the copy's
# place, so the finish stage reads it unchanged and a rerun of the ECO starts afresh.
$(SLICE)/eco.sha256: $(SLICE)/5_route.odb FORCE
	$(call stamp,$@,$(SLICE)/5_3_fillcell.odb $(SLICE_SCRIPTS) flow/pack_slice/route.mk flow/pack_slice/eco.mk flow/scripts/eco.tcl \
	  flow/scripts/eco_wires.tcl flow/scripts/eco_route.tcl)
$(SLICE)/5_4_eco.odb: $(SLICE)/eco.sha256
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  $(shell grep -v '^\#' flow/pack_slice/eco.mk)
	cp $(SLICE)/5_4_eco.odb $(SLICE)/5_route.odb

$(SLICE)/final.sha256: $(SLICE)/5_4_eco.odb FORCE
	$(call stamp,$@,$(SLICE)/5_route.odb $(SLICE_SCRIPTS) flow/pack_slice/route.mk)
$(SLICE)/6_final.gds: $(SLICE)/final.sha256
	$(call orfs,pack_slice) do-finish
	$(call orfs,pack_slice) do-gds

# Timing views of the routed slice, one session a corner, with an undriven clock port
$(SLICE)/views/abstract.sha256: $(SLICE)/6_final.gds FORCE
	$(call stamp,$@,$(SLICE)/6_final.odb $(SLICE)/6_final.spef $(SLICE_SCRIPTS) flow/scripts/write_views.tcl)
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

.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final
top-netlist: $(TOP)/1_2_yosys.v
top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_4_eco.odb
top-final: $(TOP)/6_final.gds

# The netlist needs only the RTL, with the slice as a black box, so it can be built and
# checked before the slice's views exist.
$(TOP)/netlist.sha256: FORCE
	$(call stamp,$@,$(RTL) $(TOP_SCRIPTS) flow/scripts/slice_blackbox.tcl flow/scripts/top_canonicalize.tcl \
	  flow/scripts/synth_names.tcl)
$(TOP)/1_2_yosys.v: $(TOP)/netlist.sha256
	$(call orfs_synth,barasat_jpe) clean_synth
	$(call orfs_synth,barasat_jpe) do-yosys-canonicalize do-yosys
	$(MAKE) --no-print-directory check-top-names || { rm -f $@; exit 1; }

# Flops of the top's netlist with synthesized names (_68775_), which the constraints and
# the sign-off settings can't name. A missing or unreadable netlist fails too.
NETLIST ?= $(TOP)/1_2_yosys.v
.PHONY: check-top-names
check-top-names:
	@unnamed=$$(grep -cE '^ *[A-Za-z0-9_]*DFF[A-Za-z0-9_]* +_[0-9]+_ ' $(NETLIST)); \
	if [ $$? -gt 1 ]; then echo "check-top-names: can't read $(NETLIST)"; exit 1; fi; \
	flops=$$(grep -cE '^ *[A-Za-z0-9_]*DFF[A-Za-z0-9_]* ' $(NETLIST)); \
	if [ "$$flops" -eq 0 ]; then echo "check-top-names: no flops in $(NETLIST)"; exit 1; fi; \
	if [ "$$unnamed" -ne 0 ]; then \
	  grep -oE '^ *[A-Za-z0-9_]*DFF[A-Za-z0-9_]* +_[0-9]+_ ' $(NETLIST) | awk '{print $$2}' | head -n 5; \
	  echo "check-top-names: FAIL $$unnamed of $$flops flops in $(NETLIST) have synthesized names"; exit 1; \
	fi; \
	echo "check-top-names: $$flops flops in $(NETLIST), all with RTL names"

$(TOP)/synth.sha256: $(TOP)/1_2_yosys.v $(SLICE)/views/pack_slice.lef FORCE
	$(call stamp,$@,$(TOP)/1_2_yosys.v $(TOP_SCRIPTS) $(SLICE_VIEWS) flow/scripts/scan_swap.tcl)
$(TOP)/1_synth.odb: $(TOP)/synth.sha256
	$(call orfs,barasat_jpe) do-1_synth
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_4_scan_swap

$(TOP)/floorplan.sha256: $(TOP)/1_synth.odb FORCE
	$(call stamp,$@,$(TOP)/1_synth.odb $(TOP_SCRIPTS) flow/barasat_jpe/floorplan.mk flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl)
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha256
	$(call orfs,barasat_jpe) do-floorplan

$(TOP)/place.sha256: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$@,$(TOP)/2_floorplan.odb $(TOP_SCRIPTS) flow/barasat_jpe/place.mk flow/scripts/scan_stitch.tcl flow/scripts/top_scan.tcl flow/scripts/release_regions.tcl flow/scripts/resize_prepare.tcl flow/scripts/place_fanout.tcl flow/scripts/top_place_repair.tcl \
	  flow/scripts/place_repair.tcl flow/scripts/report_placed.tcl)
# With scan flops, clock gates and delay cells open to sizing, the top's timing-driven
# global placement spent over 25 minutes in repair without finishing, so the top is
# placed with the synthesis list and opens them from the clock tree on.
$(TOP)/3_place.odb: $(TOP)/place.sha256
	$(call orfs_synth,barasat_jpe) do-place

$(TOP)/cts.sha256: $(TOP)/3_place.odb FORCE
	$(call stamp,$@,$(TOP)/3_place.odb $(TOP_SCRIPTS) flow/barasat_jpe/cts.mk $(SLICE)/views/clock_latency_slow.txt \
	  flow/scripts/top_clock_prepare.tcl flow/scripts/top_clock_finish.tcl flow/scripts/hold_buffers.tcl)
$(TOP)/4_cts.odb: $(TOP)/cts.sha256
	$(call orfs,barasat_jpe) do-cts

# Global routing of the top takes hours, so it keeps a database of its own. It runs the
# project's script (flow/scripts/top_global_route.tcl), which leaves out the flow's
# incremental step; the check after it fails the target when no database was written.
# The top's repair on global-route parasitics (top_grt_repair.tcl) then rewrites the
# database, and the balanced one before it is kept as 5_1_grt_balanced.odb.
$(TOP)/grt.sha256: $(TOP)/4_cts.odb FORCE
	$(call stamp,$@,$(TOP)/4_cts.odb $(TOP_SCRIPTS) flow/barasat_jpe/route.mk flow/scripts/top_global_route.tcl flow/scripts/top_route_prepare.tcl \
	  flow/scripts/top_clock_report.tcl flow/scripts/top_clock_groups.tcl flow/scripts/top_clock_trim.tcl \
	  flow/scripts/top_grt_repair.tcl)
$(TOP)/5_1_grt.odb: $(TOP)/grt.sha256
	rm -f $@
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	test -s $@
	cp $@ $(TOP)/5_1_grt_balanced.odb
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/top_grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair \
	  || { rm -f $@; exit 1; }

$(TOP)/route.sha256: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,$@,$(TOP)/5_1_grt.odb $(TOP_SCRIPTS) flow/barasat_jpe/route.mk)
$(TOP)/5_route.odb: $(TOP)/route.sha256
	$(call orfs,barasat_jpe) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Setup, hold, slew and capacitance ECO on the routed top, as at the slice, on the
# slice's current views
$(TOP)/eco.sha256: $(TOP)/5_route.odb FORCE
	$(call stamp,$@,$(TOP)/5_3_fillcell.odb $(TOP_SCRIPTS) flow/barasat_jpe/route.mk flow/barasat_jpe/eco.mk flow/scripts/eco.tcl \
	  flow/scripts/eco_wires.tcl flow/scripts/eco_route.tcl flow/scripts/top_eco.tcl flow/scripts/hold_buffers.tcl $(SLICE_VIEWS))
$(TOP)/5_4_eco.odb: $(TOP)/eco.sha256
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  $(shell grep -v '^\#' flow/barasat_jpe/eco.mk)
	cp $(TOP)/5_4_eco.odb $(TOP)/5_route.odb

$(TOP)/final.sha256: $(TOP)/5_4_eco.odb FORCE
	$(call stamp,$@,$(TOP)/5_route.odb $(TOP_SCRIPTS) flow/barasat_jpe/route.mk flow/scripts/layer_rc.tcl $(SLICE)/6_final.gds)
$(TOP)/6_final.gds: $(TOP)/final.sha256
	$(call orfs,barasat_jpe) do-finish
	$(call orfs,barasat_jpe) do-gds

# Hand-off views of both routed levels, rewritten whole on every call and read back
# before the target ends
HANDOFF_SLICE := $(BUILD)/pack_slice/handoff
HANDOFF_TOP := $(BUILD)/barasat_jpe/handoff

.PHONY: views views-check
views: $(SLICE)/views/pack_slice.lef $(TOP)/6_final.gds
	rm -rf $(HANDOFF_SLICE) $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_TOP) $(BUILD)/barasat_jpe/logs/handoff

# pack_slice
	cp $(SLICE)/6_final.gds $(HANDOFF_SLICE)/pack_slice.gds
	cp $(SLICE)/views/pack_slice.lef $(SLICE)/views/pack_slice_slow.lib $(SLICE)/views/pack_slice_typical.lib \
	  $(SLICE)/views/pack_slice_fast.lib $(HANDOFF_SLICE)/
	cp $(SLICE)/6_final.v $(HANDOFF_SLICE)/pack_slice.v
	cp $(SLICE)/6_final.spef $(HANDOFF_SLICE)/pack_slice.spef
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_func \
	  VIEWS_MODE=func VIEWS_DIR=$(HANDOFF_SLICE)
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_shift \
	  VIEWS_MODE=shift VIEWS_DIR=$(HANDOFF_SLICE)

# barasat_jpe
# The flow keeps no GDS of the top before the slices' merge, so the top alone is merged
# again from the final DEF without the slice GDS, and its pack_slice cells stay empty.
	cp $(TOP)/6_final.gds $(HANDOFF_TOP)/barasat_jpe.gds
	$(call orfs,barasat_jpe) do-gds-merged GDS_MERGED_FILE=$(HANDOFF_TOP)/barasat_jpe_top_only.gds \
	  ADDITIONAL_GDS= GDS_ALLOW_EMPTY='fakeram.*|pack_slice' LOG_DIR=$(BUILD)/barasat_jpe/logs/handoff
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=handoff_views_slow \
	  VIEWS_CORNER=slow VIEWS_DIR=$(HANDOFF_TOP)
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=handoff_views_typical \
	  VIEWS_CORNER=typical VIEWS_DIR=$(HANDOFF_TOP)
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=handoff_views_fast \
	  VIEWS_CORNER=fast VIEWS_DIR=$(HANDOFF_TOP)
	cp $(TOP)/6_final.v $(HANDOFF_TOP)/barasat_jpe.v
	cp $(TOP)/6_final.spef $(HANDOFF_TOP)/barasat_jpe.spef
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_func \
	  VIEWS_MODE=func VIEWS_DIR=$(HANDOFF_TOP)
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_shift \
	  VIEWS_MODE=shift VIEWS_DIR=$(HANDOFF_TOP)

	@$(MAKE) --no-print-directory views-check
	@ls -l $(HANDOFF_SLICE) $(HANDOFF_TOP)

# $(1) level, $(2) setting, with the slice's hand-off views in place of the flow's
handoff_setting = $(shell MAKEFLAGS= make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk SLICE_VIEWS=$(HANDOFF_SLICE) print-$(2) | sed 's/^$(2): //')

SLICE_REPORTS := $(BUILD)/pack_slice/reports
TOP_REPORTS := $(BUILD)/barasat_jpe/reports

# $(1) level, $(2) mode; the top links the slice's hand-off Liberty
define check_mode_sdc
LEVEL=$(1) MODE=$(2) VIEWS_DIR=$(BUILD)/$(1)/handoff SLACK=$(BUILD)/$(1)/reports/handoff_$(2).slack \
  REPORT=$(BUILD)/$(1)/reports/handoff_sdc_$(2).rpt \
  SLOW_LIBS="$(call handoff_setting,$(1),SLOW_LIB_FILES)" \
  TYPICAL_LIBS="$(call handoff_setting,$(1),TYPICAL_LIB_FILES)" \
  FAST_LIBS="$(call handoff_setting,$(1),FAST_LIB_FILES)" \
  sta -no_init -exit flow/scripts/check_mode_sdc.tcl > $(BUILD)/$(1)/logs/handoff_check_sdc_$(2).log 2>&1
endef

# $(1) GDS, $(2) top cell, $(3) abstract giving the die, $(4) report, $(5) slice cells
define check_gds
klayout -zz -r flow/scripts/check_gds.py -rd gds=$(1) -rd top=$(2) \
  -rd size="`awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(3)`" -rd report=$(4) $(5) > $(4:.rpt=.log) 2>&1
endef
SLICES_FILLED := -rd block=pack_slice -rd block_count=4 -rd block_filled=1
SLICES_EMPTY := -rd block=pack_slice -rd block_count=4 -rd block_filled=0

# Every check runs even when an earlier one fails, and the target fails if any did.
views-check:
	@rm -f $(SLICE_REPORTS)/handoff_*.rpt $(TOP_REPORTS)/handoff_*.rpt
	@mkdir -p $(SLICE_REPORTS) $(TOP_REPORTS)
	@status=0; \
	$(call orfs,pack_slice) run RUN_SCRIPT=flow/scripts/check_views.tcl RUN_LOG_NAME_STEM=handoff_check_views \
	  VIEWS_DIR=$(HANDOFF_SLICE) REPORT=$(SLICE_REPORTS)/handoff_views.rpt > /dev/null 2>&1 || status=1; \
	$(call orfs,barasat_jpe) run RUN_SCRIPT=flow/scripts/check_views.tcl RUN_LOG_NAME_STEM=handoff_check_views \
	  VIEWS_DIR=$(HANDOFF_TOP) REPORT=$(TOP_REPORTS)/handoff_views.rpt > /dev/null 2>&1 || status=1; \
	$(call check_gds,$(HANDOFF_SLICE)/pack_slice.gds,pack_slice,$(HANDOFF_SLICE)/pack_slice.lef,$(SLICE_REPORTS)/handoff_gds.rpt) || status=1; \
	$(call check_gds,$(HANDOFF_TOP)/barasat_jpe.gds,barasat_jpe,$(HANDOFF_TOP)/barasat_jpe.lef,$(TOP_REPORTS)/handoff_gds.rpt,$(SLICES_FILLED)) || status=1; \
	$(call check_gds,$(HANDOFF_TOP)/barasat_jpe_top_only.gds,barasat_jpe,$(HANDOFF_TOP)/barasat_jpe.lef,$(TOP_REPORTS)/handoff_gds_top_only.rpt,$(SLICES_EMPTY)) || status=1; \
	$(call check_mode_sdc,pack_slice,func) || status=1; \
	$(call check_mode_sdc,pack_slice,shift) || status=1; \
	$(call check_mode_sdc,barasat_jpe,func) || status=1; \
	$(call check_mode_sdc,barasat_jpe,shift) || status=1; \
	for report in views gds sdc_func sdc_shift; do \
	  tail -n 1 $(SLICE_REPORTS)/handoff_$$report.rpt 2>/dev/null || { echo "pack_slice $$report: no report"; status=1; }; \
	done; \
	for report in views gds gds_top_only sdc_func sdc_shift; do \
	  tail -n 1 $(TOP_REPORTS)/handoff_$$report.rpt 2>/dev/null || { echo "barasat_jpe $$report: no report"; status=1; }; \
	done; \
	exit $$status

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

# the project's own checks of the built levels
include scripts/checks_sim.mk
include scripts/checks_timing.mk

# Every level to GDS, the sign-off command on each, then the project's own checks. Each
# step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff: $(SLICE)/views/pack_slice.lef $(TOP)/6_final.gds
	@status=0; \
	signoff run signoff/pack_slice.toml -j $(NUM_CORES) > $(BUILD)/signoff_pack_slice.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff_pack_slice.log; \
	signoff run signoff/barasat_jpe.toml -j $(NUM_CORES) > $(BUILD)/signoff_barasat_jpe.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff_barasat_jpe.log; \
	for check in check-floorplan flat-timing clock-table cell-shares check-scan-inputs scan-shift-slice scan-shift-top four-state views; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status
