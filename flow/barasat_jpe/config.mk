# barasat_jpe top level

export PLATFORM = asap7
export DESIGN_NAME = barasat_jpe
export DESIGN_NICKNAME = barasat_jpe

# sources
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/barasat_jpe.func.sdc
export FUNC_SDC = $(SDC_FILE)
export SLICE_VIEWS ?= build/pack_slice/results/views
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SLICE_VIEWS)/pack_slice.lef
# The slice's own SRAM is listed only so that the slice's RTL elaborates in synthesis.
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/pack_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/pack_slice_fast.lib

# synthesis
# RVT comes first, so flops, ties and clock buffers are RVT and the scan swap keeps them.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The slice is a hardened block. Synthesis keeps it a black box from its RTL, since the
# top's assertions name its inner signals, and the later stages read its views.
export SYNTH_BLACKBOXES = pack_slice
export SYNTH_CANONICALIZE_TCL = flow/scripts/slice_blackbox.tcl

# floorplan
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 1.3
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export FOOTPRINT_TCL = flow/scripts/top_floorplan.tcl
# A halo of 6 um cuts every row out of the 12 um channels between the slices.
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
export PDN_TCL = flow/scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export SCAN_CHAINS = 8
export SCAN_SLICE_CHAINS = 2
export SCAN_SYNC_FIRST_STAGE = *sync*.meta*
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# Routability-driven placement could not reach its target over the slice block and
# scattered the top's logic over the strips around it, so placement is timing-driven only.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = flow/scripts/release_regions.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl

# Repair puts some buffers of the long wires over the slices, up to 100 um from a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {110 90}
export POST_DETAIL_PLACE_TCL = flow/scripts/report_placed.tcl
export HOLD_SLACK_MARGIN = 20

# final report
export PRE_FINAL_REPORT_TCL = flow/scripts/layer_rc.tcl
