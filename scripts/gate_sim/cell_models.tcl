# ASAP7 cell models for gate-level simulation, built from the Liberty functions
yosys -import

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(MODELS_DIR)
file mkdir $output

# The functions are the same at every corner, so the typical files serve all three VTs.
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty -ignore_miss_func $library/asap7sc7p5t_$name
  }
}

# clock gates and physical cells
# read_liberty drops the clock gates because their latch state has no function, so they
# get a latch model here. Taps, fillers and decaps have no Liberty at all.
set extra [open $output/extra_cells.v w]
foreach suffix {R L SL} {
  foreach size {x1 x2 x2p67DC x3 x4DC x4 x5 x5p33DC x6p67DC x8DC} {
    puts $extra "module ICG${size}_ASAP7_75t_$suffix (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"
  }
  foreach cell {TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10} {
    puts $extra "module ${cell}_ASAP7_75t_$suffix;\nendmodule\n"
  }
}
close $extra
write_verilog -noattr $output/liberty_cells.v

# pin directions for the netlist tracer
foreach model [concat $output/extra_cells.v [glob $::env(SIMULATION_MODELS)/fakeram*.v]] {
  read_verilog -sv -lib $model
}
write_json $output/cells.json
