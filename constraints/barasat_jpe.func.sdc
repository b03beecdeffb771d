# barasat_jpe, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39}]

# Scan enable is held low in functional mode, which leaves the scan inputs of every flop
# and the test pins of the clock gates out of timing.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The block's timing views are written with block_views set. They leave the clock ports
# undriven, because write_timing_model would count their driver into every arc.
if {[info exists ::block_views] && $::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# ingest stream
set ingest_ports [get_ports {in_tvalid in_tdata[*] in_tlast in_tuser}]
set_input_delay {*}$core_edge -max 450 $ingest_ports
set_input_delay {*}$core_edge -min 0 $ingest_ports
set_output_delay {*}$core_edge -max 450 [get_ports in_tready]
set_output_delay {*}$core_edge -min 0 [get_ports in_tready]

# send links
set send_ports [get_ports -filter "direction == output" {snd*}]
set_output_delay {*}$core_edge -max 500 $send_ports
set_output_delay {*}$core_edge -min 0 $send_ports
set_input_delay {*}$core_edge -max 500 [get_ports {snd*_credit}]
set_input_delay {*}$core_edge -min 0 [get_ports {snd*_credit}]

# return links
set return_ports [get_ports -filter "direction == input" {ret*}]
set_input_delay {*}$core_edge -max 450 $return_ports
set_input_delay {*}$core_edge -min 0 $return_ports
set credit_ports [get_ports -filter "direction == output" {ret*}]
set_output_delay {*}$core_edge -max 450 $credit_ports
set_output_delay {*}$core_edge -min 0 $credit_ports

# return stream
set stream_ports [get_ports {out_tvalid out_tdata[*] out_tlast out_tuser[*]}]
set_output_delay {*}$core_edge -max 350 $stream_ports
set_output_delay {*}$core_edge -min 0 $stream_ports
set_input_delay {*}$core_edge -max 350 [get_ports out_tready]
set_input_delay {*}$core_edge -min 0 [get_ports out_tready]

# scan, 40% of the period
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
# Each scan input runs through repeaters to a slice's scan input and from there only to the
# scan-mux input of that chain's first flop, which scan_en at 0 deselects (checked by
# scripts/check_scan_inputs.tcl). The slice's timing view cannot carry that case, so these
# paths are false in this mode. The shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]

# register port
set register_inputs [get_ports -filter "direction == input" {csr_*}]
set register_outputs [get_ports -filter "direction == output" {csr_*}]
set_input_delay {*}$reg_edge -max 4000 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 4000 $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# reset inputs
# Both resets are asserted asynchronously and released through their synchronizers, so
# only their delay to the synchronizer flops is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port crossings
# The request level crosses into the core through the first stage of its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins {u_csr_regs.u_req_sync.meta*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_csr_regs.u_req_sync.meta*/D}]

# The request bundle is held from before the level rises until the acknowledge returns,
# so the core reads it two synchronizer stages after it settles. The exceptions end at the
# access registers' D pins, because the bundle's flops also feed scan links into core flops,
# which keep their hold checks.
set request_bundle [get_cells {u_csr_port.req_we* u_csr_port.req_addr* u_csr_port.req_wdata*}]
set access_inputs [get_pins {u_csr_regs.access_we*/D u_csr_regs.access_addr*/D u_csr_regs.access_wdata*/D}]
set_max_delay 1000 -ignore_clock_latency -from $request_bundle -to $access_inputs
set_false_path -hold -from $request_bundle -to $access_inputs

# The acknowledge and interrupt levels cross back through their synchronizers' first stages.
set level_syncs [get_pins {u_csr_port.u_ack_sync.meta*/D u_csr_port.u_irq_sync.meta*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $level_syncs
set_false_path -hold -from [get_clocks core_clk] -to $level_syncs

# The response bundle is held while the acknowledge level is high, so the port captures
# it only after the level has passed its synchronizer. As above, only the functional
# endpoints are named.
set response_bundle [get_cells {u_csr_regs.rsp_rdata* u_csr_regs.rsp_err*}]
set response_inputs [get_pins {u_csr_port.csr_rdata*/D u_csr_port.csr_err*/D}]
set_max_delay 1000 -ignore_clock_latency -from $response_bundle -to $response_inputs
set_false_path -hold -from $response_bundle -to $response_inputs
