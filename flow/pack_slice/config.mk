# pack_slice partition

export PLATFORM = asap7
export DESIGN_NAME = pack_slice
export DESIGN_NICKNAME = pack_slice

# sources
export VERILOG_FILES ?= $(addprefix rtl/,jpe_pkg.sv pack_slice.sv bc_capture.sv run_merge.sv \
  send_buffer.sv send_link.sv return_link.sv rank_reorder.sv beat_fifo.sv clock_gate.sv sram_256x128.sv)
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

# the flow's own constraints
export POST_SYNTH_TCL = flow/scripts/flow_constraints.tcl

# settings of each stage, hashed by the stage that reads them
include flow/pack_slice/floorplan.mk
include flow/pack_slice/place.mk
include flow/pack_slice/cts.mk
include flow/pack_slice/route.mk
