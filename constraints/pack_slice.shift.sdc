# pack_slice, scan shift mode (ps, fF)

# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable is held high while shifting, so every flop takes its scan input and the
# clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# Outputs drive up to 230 um of M6 at the top, where the wires of an inner slice's links
# and an outer slice's merge port cross the other slice and cannot be buffered.
set_load 45 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# every port at 40% of the shift period
set shift_budget 4000
set data_inputs [get_ports -filter "direction == input" {bc_* cfg_* mrg_* snd_* ret_* rst scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$core_edge -max $shift_budget $data_inputs
set_input_delay {*}$core_edge -min 0 $data_inputs
set_output_delay {*}$core_edge -max $shift_budget $data_outputs
set_output_delay {*}$core_edge -min 0 $data_outputs
