# Link partition, scan shift mode (times in ps, loads in fF)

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
set_case_analysis 0 [get_ports {core_clk rx_clk*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# lane resets
# The lane resets stay asynchronous in shift mode, so only their wire is bounded
set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst*_n]
# Same reset inputs: no hold check against the scan clock
set_false_path -hold -from [get_ports rx_rst*_n]

# tester ports
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {rx_data* rx_valid* core_rst_n store_ready config_ready scan_in*}]
set tester_outputs [get_ports {store_* config_* status_* scan_out*} -filter "direction == output"]
set_input_delay {*}$tester -max 2000 $tester_inputs
set_input_delay {*}$tester -min 500 $tester_inputs
set_output_delay {*}$tester -max 2000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs
