# Flat timing, clock arrival table and cell shares of the routed levels, and the top's scan_en tree

BUILD ?= build
CHECKS ?= $(BUILD)/checks
FINAL_TOP ?= $(BUILD)/barasat_jpe/results
FINAL_SLICE ?= $(BUILD)/pack_slice/results
TOP_DATABASE ?= $(FINAL_TOP)/6_final.odb
TOP_NETLIST ?= $(FINAL_TOP)/6_final.v
TOP_SPEF ?= $(FINAL_TOP)/6_final.spef
SLICE_DATABASE ?= $(FINAL_SLICE)/6_final.odb
SLICE_NETLIST ?= $(FINAL_SLICE)/6_final.v
SLICE_SPEF ?= $(FINAL_SLICE)/6_final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
UNANNOTATED_LIMIT ?= 30

# Library lists come from the flow's own settings: the slice's cells and SRAM at the
# corner, and the top's SRAMs. The slice's timing view is left out, because the slice is
# read through its netlist.
orfs_setting = $(shell MAKEFLAGS= make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk print-$(2) | sed 's/^$(2): //')
corner_setting = $(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1))))_LIB_FILES
flat_libs = $(call orfs_setting,pack_slice,$(call corner_setting,$(1))) $(call orfs_setting,barasat_jpe,SRAM_LIBS)

FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing.$(mode).$(corner).rpt))
FLAT_INPUTS = $(TOP_NETLIST) $(TOP_SPEF) $(SLICE_NETLIST) $(SLICE_SPEF) constraints/barasat_jpe.*.sdc \
  scripts/flat_timing.tcl flow/pack_slice/config.mk flow/barasat_jpe/config.mk

.PHONY: flat-timing clock-table cell-shares

$(CHECKS)/flat.sha256: FORCE
	$(call stamp,$@,$(FLAT_INPUTS))

# A session that fails still writes its report, and flat-timing reads the verdicts, so a
# failure is not forgotten on the next run. A session that stops early leaves no report.
$(CHECKS)/flat_timing.%.rpt: $(CHECKS)/flat.sha256
	@rm -f $@
	MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) REPORT=$@ \
	  LIBS="$(call flat_libs,$(word 2,$(subst ., ,$*)))" \
	  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
	  SDC=constraints/barasat_jpe.$(word 1,$(subst ., ,$*)).sdc UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	  sta -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing.$*.log 2>&1 || true
	@test -f $@ || { echo "$@: the session stopped early, see $(CHECKS)/flat_timing.$*.log"; exit 1; }

flat-timing: $(FLAT_REPORTS)
	@grep -h '^flat_timing:' $^
	@test `cat $^ | grep -c '^flat_timing: PASS'` -eq $(words $^)

clock-table: $(CHECKS)/flat_timing.func.slow.rpt $(CHECKS)/flat_timing.func.fast.rpt
	tclsh scripts/clock_table.tcl $(CHECKS) "slow fast"

cell-shares:
	@mkdir -p $(CHECKS)
	@status=0; \
	LEVEL=pack_slice DATABASE=$(SLICE_DATABASE) REPORT=$(CHECKS)/cell_shares.pack_slice.rpt \
	  openroad -no_init -exit scripts/cell_shares.tcl > $(CHECKS)/cell_shares.pack_slice.log 2>&1 || status=1; \
	LEVEL=barasat_jpe DATABASE=$(TOP_DATABASE) REPORT=$(CHECKS)/cell_shares.barasat_jpe.rpt \
	  openroad -no_init -exit scripts/cell_shares.tcl > $(CHECKS)/cell_shares.barasat_jpe.log 2>&1 || status=1; \
	cat $(CHECKS)/cell_shares.pack_slice.rpt $(CHECKS)/cell_shares.barasat_jpe.rpt; \
	exit $$status

# Clock figures of the slice after the tree stage, with placement parasitics
SLICE_CLOCK_DATABASE ?= $(BUILD)/pack_slice/results/4_cts.odb
.PHONY: slice-clock
slice-clock:
	@mkdir -p $(CHECKS)
	@DATABASE=$(SLICE_CLOCK_DATABASE) \
	  SLOW_LIBS="$(call orfs_setting,pack_slice,SLOW_LIB_FILES)" FAST_LIBS="$(call orfs_setting,pack_slice,FAST_LIB_FILES)" \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/slice_clock.tcl > $(CHECKS)/slice_clock.log 2>&1
	@grep -E '^(slice_clock|insertion|clock slew|cells|hold|clock buffers|slack|core_clk load| Total capacitance)' $(CHECKS)/slice_clock.log

# Slew, load and fanout on the top's scan_en tree, placement parasitics at the slow corner
SCAN_ENABLE_DATABASE ?= $(BUILD)/barasat_jpe/results/3_place.odb
.PHONY: scan-enable-tree
scan-enable-tree:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/scan_enable_tree.rpt
	@status=0; \
	DATABASE=$(SCAN_ENABLE_DATABASE) LIBS="$(call orfs_setting,barasat_jpe,SLOW_LIB_FILES)" \
	  REPORT=$(CHECKS)/scan_enable_tree.rpt openroad -no_init -exit scripts/scan_enable_tree.tcl \
	  > $(CHECKS)/scan_enable_tree.log 2>&1 || status=1; \
	cat $(CHECKS)/scan_enable_tree.rpt 2>/dev/null || { echo "scan_enable_tree: no report, see $(CHECKS)/scan_enable_tree.log"; status=1; }; \
	exit $$status

# Scan inputs in the functional mode, on the final netlists of both levels. The fault case
# rewires one slice flop's data input to scan_in[0] and must fail.
.PHONY: check-scan-inputs check-scan-inputs-fault
SCAN_INPUT_LIBS = $(call flat_libs,slow)
check-scan-inputs:
	@mkdir -p $(CHECKS)
	@LIBS="$(SCAN_INPUT_LIBS)" SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  REPORT=$(CHECKS)/scan_inputs.rpt sta -no_init -exit scripts/check_scan_inputs.tcl > $(CHECKS)/scan_inputs.log 2>&1; \
	  status=$$?; tail -1 $(CHECKS)/scan_inputs.rpt; exit $$status

check-scan-inputs-fault:
	@mkdir -p $(CHECKS)
	@sed -f tests/cases/scan_input_to_data.sed $(SLICE_NETLIST) > $(CHECKS)/scan_input_fault_slice.v
	@if LIBS="$(SCAN_INPUT_LIBS)" SLICE_NETLIST=$(CHECKS)/scan_input_fault_slice.v TOP_NETLIST=$(TOP_NETLIST) \
	  REPORT=$(CHECKS)/scan_inputs_fault.rpt sta -no_init -exit scripts/check_scan_inputs.tcl > $(CHECKS)/scan_inputs_fault.log 2>&1; \
	  then echo "check_scan_inputs passed the fault case"; exit 1; \
	  else tail -1 $(CHECKS)/scan_inputs_fault.rpt; fi
