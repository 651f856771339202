# Top, scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clock
# Every clock root selects scan_clk in test mode, so one clock reaches every flop
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 48 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# Test mode selects scan_clk at the clock muxes, and scan enable opens the chains and every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped during shift
set_case_analysis 0 [get_ports {core_clk l*_rx_clk*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_256x256 fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_256x256 fakeram_256x64}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# resets
# The resets stay asynchronous in shift mode: the lane resets pass straight into the partitions
set_max_delay 150 -ignore_clock_latency -to [get_pins u_link*/rx_rst*_n]
# Same reset pins: no hold check against the scan clock
set_false_path -hold -to [get_pins u_link*/rx_rst*_n]
# The core reset enters through the reset synchronizer, so only its wire is bounded
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
# Same reset input: no hold check against the scan clock
set_false_path -hold -from [get_ports core_rst_n]

# tester ports
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {l*_rx_data* l*_rx_valid* home*_ready config_rsp_ready scan_in*}]
set tester_outputs [get_ports {home* credit_* config_rsp_* scan_out*} -filter "direction == output"]
set_input_delay {*}$tester -max 2000 $tester_inputs
set_input_delay {*}$tester -min 500 $tester_inputs
set_output_delay {*}$tester -max 2000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs
