# barasat_jpe, scan shift mode (ps, fF)

# clocks
# The tester shifts both domains at 10 ns from one edge, so scan paths between them are
# timed as ordinary paths. The functional crossings keep their bounds below.
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Scan enable is held high while shifting, so every flop takes its scan input and the
# clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

# core ports, 40% of the shift period
set core_inputs [get_ports -filter "direction == input" {in_* snd* ret* out_* scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {in_* snd* ret* out_* scan_out[*]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# register port, 40% of the period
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
