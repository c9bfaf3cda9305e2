# dgr scan shift mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the design in shift with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports out_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ports on clk, half the shift period
set main [at_mean_arrival clk]
set main_inputs [get_ports {in_valid[*] in_data[*] out_ready[*] rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_outputs [get_ports {in_ready[*] out_valid[*] out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main -max 5000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 5000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# ports on ring_clk, half the shift period
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update ring_rst_n scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The clocks stay asynchronous in shift, and no chain crosses between them. The
# functional crossings keep their bound of one functional main period and have no
# hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ring_rst_n is held at 1 through shift (integration notes, Scan). With
# test_mode at 1 it passes the main domain's reset synchronizer and reaches the
# settings gate and settings_valid, which only a reset change during shift
# would use. That crossing is bounded by one shift period, counted from the
# port's own input delay, in place of the functional bound above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
