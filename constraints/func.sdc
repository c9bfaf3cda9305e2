# dgr functional mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# update-engine lanes
set main [at_mean_arrival clk]
set_input_delay {*}$main -max 500 [get_ports {in_valid[*] in_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {in_valid[*] in_data[*]}]
set_output_delay {*}$main -max 500 [get_ports {in_ready[*]}]
set_output_delay {*}$main -min 0 [get_ports {in_ready[*]}]

# survivor lanes
set_input_delay {*}$main -max 625 [get_ports {out_ready[*]}]
set_input_delay {*}$main -min 0 [get_ports {out_ready[*]}]
set_output_delay {*}$main -max 625 [get_ports {out_valid[*] out_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {out_valid[*] out_data[*]}]

# ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_output_delay {*}$ring -max 5000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# scan and test, chains 0 to 7 on clk and chain 8 on ring_clk
set_input_delay {*}$main -max 625 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$main -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$main -max 625 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# scan_en and test_mode count from clk, and their paths into the ring take the crossing bound
set_input_delay {*}$main -max 625 [get_ports {scan_en test_mode}]
set_input_delay {*}$main -min 0 [get_ports {scan_en test_mode}]

# Hold scan and the reset bypass off, as in functional operation. Both inputs
# change only in test, where the shift mode times them at the test clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Reset pins are asserted asynchronously and enter through their own synchronizer,
# so the pin is bounded in place of a budget and has no hold check. The zero input
# delay only gives the bound a start.
set_input_delay {*}$main 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The clocks are asynchronous. Every crossing is a toggle through a two-flop
# synchronizer or data held until such a toggle is seen, so its wire is bounded
# to one main period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# prune loop: window entries to pair results and back
set loop [get_cells -filter "ref_name =~ *DF*" {window/* prune/*}]
group_path -name prune_loop -from $loop -to $loop
