# flow copy of the functional constraints, times in ps and loads in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the seed SRAM has only a typical view, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port electricals
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# issue port
set issue_inputs [get_ports {iss_valid iss_op_a[*] iss_op_b[*] iss_sqrt iss_rm[*] iss_tag[*]}]
set_input_delay {*}$core_edge -max 440 $issue_inputs
set_input_delay {*}$core_edge -min 0 $issue_inputs
set_output_delay {*}$core_edge -max 560 [get_ports iss_ready]
set_output_delay {*}$core_edge -min 0 [get_ports iss_ready]

# result port
set result_outputs [get_ports {res_valid res_data[*] res_flags[*] res_tag[*]}]
set_output_delay {*}$core_edge -max 560 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs
set_input_delay {*}$core_edge -max 440 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]

# ring port
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 2250 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2250 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# scan ports, timed here so that the shift paths get hold repair; scan_en is left free, and
# sign-off's modes hold it by case analysis
set_input_delay {*}$core_edge -max 440 [get_ports scan_in[*]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[*]]
set_input_delay {*}$core_edge -max 440 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max 440 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core_edge -max 560 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]
set_input_delay {*}$ring_edge -max 2250 [get_ports ring_scan_in]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_scan_in]
set_output_delay {*}$ring_edge -max 2250 [get_ports ring_scan_out]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_scan_out]

# scan_en reaches the scan flops of both domains, and each is timed against its own clock
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# resets
# rst_n is asynchronous at the pin and reaches only the reset synchronizer, whose output also
# closes iss_ready and res_valid; bound the assertion path to one core period and drop hold
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only its synchronizer, which closes ring_out_valid
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings, shared by every mode
source grade/1ghz/crossings.sdc
