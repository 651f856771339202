# Link partition, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1600 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Functional mode holds the clock muxes on the functional clocks and the scan flops on their data inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low while the functional clocks run
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# port drive and load
# The partition's timing views are written with no_port_driver set, because
# the top drives these pins with its own cells and a driver here would count
# in every arc of the model.
if {![info exists no_port_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# lanes
# Lane data is launched by the PHY on the recovered clock, so it counts from the clock at the pin
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane 720 [get_ports [list rx_data$lane* rx_valid$lane]]
}

# lane resets
# The lane resets are asynchronous and enter through reset synchronizers, so only their wire is bounded
set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst*_n]
# Same reset inputs: no hold check against any clock
set_false_path -hold -from [get_ports rx_rst*_n]

# core side: reset, stores, configuration and status toward the skid registers of the top
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n store_ready config_ready}]
set core_outputs [get_ports {store_* config_* status_*} -filter "direction == output"]
set_input_delay {*}$core_side -max 450 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 450 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# lane to core crossings
# Only Gray pointers and synchronized status cross, besides the buffer words
# that the core reads once its synchronized write pointer shows them. Each
# crossing is bounded from the launching clock pin to the capturing pin.
foreach lane {0 1 2 3} {
    # Gray write pointer, lane status and buffer words into the core
    set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Same paths: two-flop synchronizers and the pointer protocol, so no hold relation
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Gray read pointer back into the lane
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # Same path: a two-flop synchronizer in the lane, so no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# scan chains
# Chains 0 to 3 run through lanes 0 to 3 and chains 4 to 7 through the core
# side. Scan enable is held off here, so only the last flop of a chain
# reaches its output, on the clock of that chain. The chains carry no data
# in this mode, so the tester's side is given only 100 ps.
foreach lane {0 1 2 3} {
    set lane_side [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$lane_side -max 100 [get_ports scan_in\[$lane\]]
    set_input_delay {*}$lane_side -min 0 [get_ports scan_in\[$lane\]]
    set_output_delay {*}$lane_side -max 100 [get_ports scan_out\[$lane\]]
    set_output_delay {*}$lane_side -min 0 [get_ports scan_out\[$lane\]]
}
set chain_inputs [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 100 $chain_inputs
set_input_delay {*}$core_side -min 0 $chain_inputs
set_output_delay {*}$core_side -max 100 $chain_outputs
set_output_delay {*}$core_side -min 0 $chain_outputs
