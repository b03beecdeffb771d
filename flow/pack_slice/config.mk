# pack_slice partition

export PLATFORM = asap7
export DESIGN_NAME = pack_slice
export DESIGN_NICKNAME = pack_slice

# sources
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/pack_slice.func.sdc
export FUNC_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# RVT comes first, so flops, ties and clock buffers are RVT and the scan swap keeps them.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
export OUTLINE_UTILIZATION = 52
export OUTLINE_ASPECT = 1.3
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export FOOTPRINT_TCL = flow/scripts/slice_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/scripts/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export SCAN_CHAINS = 2
export SCAN_SYNC_FIRST_STAGE = *sync*.meta*
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/report_placed.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20
