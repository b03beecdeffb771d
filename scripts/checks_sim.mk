# Scan shift and four-state simulations of the built levels

BUILD ?= build
SLICE_DATABASE ?= $(BUILD)/pack_slice/results/6_final.odb
TOP_DATABASE ?= $(BUILD)/barasat_jpe/results/6_final.odb
RTL_DIR ?= rtl
SIM_WORK ?= $(BUILD)/scancheck
SIM_TIMEOUT ?= 1800

.PHONY: scan-shift-slice scan-shift-top four-state four-state-rtl four-state-gate

scan-shift-slice:
	python3 scripts/scan_shift/scan_shift.py --design $(SLICE_DATABASE) --clock core_clk \
	  --work $(SIM_WORK)/scan_shift_slice --timeout $(SIM_TIMEOUT)

# Both clocks shift together, as on the tester.
scan-shift-top:
	python3 scripts/scan_shift/scan_shift.py --design $(TOP_DATABASE) --block $(SLICE_DATABASE) \
	  --clock core_clk --clock reg_clk --work $(SIM_WORK)/scan_shift_top --timeout $(SIM_TIMEOUT)

four-state: four-state-rtl four-state-gate

four-state-rtl:
	python3 scripts/four_state/four_state.py --rtl $(RTL_DIR) --work $(SIM_WORK)/four_state_rtl \
	  --timeout $(SIM_TIMEOUT)

four-state-gate:
	python3 scripts/four_state/four_state.py --design $(TOP_DATABASE) --block $(SLICE_DATABASE) \
	  --work $(SIM_WORK)/four_state_gate --timeout $(SIM_TIMEOUT)
