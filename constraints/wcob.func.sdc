# Top, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
foreach link {0 1 2 3} {
    foreach lane {0 1 2 3} {
        create_clock -name l${link}_rx_clk$lane -period 1600 [get_ports l${link}_rx_clk$lane]
    }
}
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks *rx_clk*]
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
# The SRAMs have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram7_256x256 fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram7_256x256 fakeram_256x64}]

# port drive and load
# The block's timing views are written with no_port_driver set, because the
# GPU drives these pins with its own cells and a driver here would count in
# every arc of the model.
if {![info exists no_port_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# lanes
# Lane data is launched by the PHY on the recovered clock, so it counts from the clock at the pin
foreach link {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set_input_delay -clock l${link}_rx_clk$lane 720 [get_ports [list l${link}_rx_data$lane* l${link}_rx_valid$lane]]
    }
}

# resets
# The lane resets pass straight into the partitions, whose reset synchronizers take them asynchronously
set_max_delay 150 -ignore_clock_latency -to [get_pins u_link*/rx_rst*_n]
# Same reset pins: no hold check against any clock
set_false_path -hold -to [get_pins u_link*/rx_rst*_n]
# The core reset is asynchronous and enters through the reset synchronizer, so only its wire is bounded
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
# Same reset input: no hold check against any clock
set_false_path -hold -from [get_ports core_rst_n]

# home ports, credit release and configuration response
set core_side [at_mean_arrival core_clk]
set ready_inputs [get_ports {home0_ready home1_ready config_rsp_ready}]
set core_outputs [get_ports {home* credit_* config_rsp_*} -filter "direction == output"]
set_input_delay {*}$core_side -max 380 $ready_inputs
set_input_delay {*}$core_side -min 0 $ready_inputs
set_output_delay {*}$core_side -max 470 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# scan chains
# Chains 0 to 7 are the top's own, on core_clk. Each partition L brings out
# chains 8L+8 to 8L+15, of which the first four run through its lanes. Scan
# enable is held off here, so only the last flop of a chain reaches its
# output, on the clock of that chain. The chains carry no data in this mode,
# so the tester's side is given only 100 ps.
set core_chains {0 1 2 3 4 5 6 7}
foreach link {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set chain [expr {8 * $link + 8 + $lane}]
        set lane_side [at_mean_arrival l${link}_rx_clk$lane]
        set_input_delay {*}$lane_side -max 100 [get_ports scan_in\[$chain\]]
        set_input_delay {*}$lane_side -min 0 [get_ports scan_in\[$chain\]]
        set_output_delay {*}$lane_side -max 100 [get_ports scan_out\[$chain\]]
        set_output_delay {*}$lane_side -min 0 [get_ports scan_out\[$chain\]]
        lappend core_chains [expr {$chain + 4}]
    }
}
set chain_inputs [get_ports [lmap chain $core_chains { string cat scan_in\[ $chain \] }]]
set chain_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[ $chain \] }]]
set_input_delay {*}$core_side -max 100 $chain_inputs
set_input_delay {*}$core_side -min 0 $chain_inputs
set_output_delay {*}$core_side -max 100 $chain_outputs
set_output_delay {*}$core_side -min 0 $chain_outputs
