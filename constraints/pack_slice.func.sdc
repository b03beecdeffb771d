# pack_slice, functional mode (ps, fF)

# Port budgets in ps after the mean clock arrival, for the paths that the top completes
set broadcast_in 450       ;# broadcast register at the block's west face, up to 220 um away across an inner slice
set bank_free_out 450      ;# back to the scheduler's pointer accounting in the SRAM cluster's channel
set settings_in 500        ;# csr_regs in the top's south-west corner, up to 350 um from an outer slice
set merge_out 450          ;# return merge input FIFO at the block's south-west corner
set merge_ready_in 450     ;# return merge FIFO level, registered at the top
set send_out 500           ;# top's link register in the east strip, up to 210 um away across an outer slice
set send_credit_in 500     ;# top's credit register in the east strip, up to 210 um away
set return_in 500          ;# top's return link register in the east strip, up to 210 um away
set return_credit_out 500  ;# top's return link register in the east strip, up to 210 um away
set reset_in 450           ;# one branch of the top's registered reset tree
set scan_budget 400        ;# 40% of the period, as at the top's scan pins

# clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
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

# Scan enable is held low in functional mode, which leaves the scan inputs of every flop
# and the test pins of the clock gates out of timing.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The block's timing views are written with block_views set. They leave the clock port
# undriven, because write_timing_model would count its driver into every arc.
if {[info exists ::block_views] && $::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Outputs drive up to 230 um of M6 at the top, where the wires of an inner slice's links
# and an outer slice's merge port cross the other slice and cannot be buffered.
set_load 45 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# broadcast
set broadcast_ports [get_ports {bc_valid bc_kind[*] bc_dest[*] bc_lanes[*] bc_data[*]}]
set_input_delay {*}$core_edge -max $broadcast_in $broadcast_ports
set_input_delay {*}$core_edge -min 0 $broadcast_ports
set_output_delay {*}$core_edge -max $bank_free_out [get_ports bc_bank_free]
set_output_delay {*}$core_edge -min 0 [get_ports bc_bank_free]

# settings
set settings_ports [get_ports {cfg_enable cfg_ret_vectors[*]}]
set_input_delay {*}$core_edge -max $settings_in $settings_ports
set_input_delay {*}$core_edge -min 0 $settings_ports

# merged return stream
set merge_ports [get_ports {mrg_valid mrg_data[*] mrg_rank[*] mrg_last mrg_end}]
set_output_delay {*}$core_edge -max $merge_out $merge_ports
set_output_delay {*}$core_edge -min 0 $merge_ports
set_input_delay {*}$core_edge -max $merge_ready_in [get_ports mrg_ready]
set_input_delay {*}$core_edge -min 0 [get_ports mrg_ready]

# send link
set send_ports [get_ports {snd_valid snd_data[*] snd_dest[*] snd_lanes[*] snd_last snd_ready}]
set_output_delay {*}$core_edge -max $send_out $send_ports
set_output_delay {*}$core_edge -min 0 $send_ports
set_input_delay {*}$core_edge -max $send_credit_in [get_ports snd_credit]
set_input_delay {*}$core_edge -min 0 [get_ports snd_credit]

# return link
set return_ports [get_ports {ret_valid ret_data[*] ret_rank[*]}]
set_input_delay {*}$core_edge -max $return_in $return_ports
set_input_delay {*}$core_edge -min 0 $return_ports
set credit_ports [get_ports {ret_ready ret_credit ret_credit_rank[*]}]
set_output_delay {*}$core_edge -max $return_credit_out $credit_ports
set_output_delay {*}$core_edge -min 0 $credit_ports

# reset
set_input_delay {*}$core_edge -max $reset_in [get_ports rst]
set_input_delay {*}$core_edge -min 0 [get_ports rst]

# scan
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
