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
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/pack_slice_typical.lib

# synthesis
# RVT comes first, so flops, ties and clock buffers are RVT and the scan swap keeps them.
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The top takes neither of the slice's flow constraints (flow_constraints.tcl). With
# scan_en free in placement, its 12,000 loads drew the timing-driven placer's repair
# (36,216 buffers after placement against 3,635) and the ingest, prefix sum and scheduler
# spread over the whole die; scan_en stays at 0 until the clock tree. The fanout bound is
# set for repair after global placement only (place_fanout.tcl): in global placement it
# stopped the placer's own repair with RSZ-2008 (runs/010, runs/013).

# The slice is a hardened block. Synthesis keeps it a black box from its RTL, since the
# top's assertions name its inner signals, and the later stages read its views.
export SYNTH_BLACKBOXES = pack_slice
export SYNTH_CANONICALIZE_TCL = flow/scripts/top_canonicalize.tcl

# Registers keep their RTL names, which the constraints and the sign-off settings use.
export SYNTH_SCRIPT = flow/scripts/synth_names.tcl

# settings of each stage, hashed by the stage that reads them
include flow/barasat_jpe/floorplan.mk
include flow/barasat_jpe/place.mk
include flow/barasat_jpe/cts.mk
include flow/barasat_jpe/route.mk
