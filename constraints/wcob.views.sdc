# Top, timing views for the GPU: functional and shift clocks together (times in ps, loads in fF)

# The GPU drives every pin with its own cells, so the views carry no port driver
set no_port_driver 1
source constraints/wcob.func.sdc

# scan clock
# The views serve both modes of the GPU, so the clock muxes, the clock gates'
# test enable and the scan enable are left free, and scan_clk runs beside the
# functional clocks.
unset_case_analysis [get_ports {test_mode scan_en scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 48 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# Only one side of each clock mux is live at a time: the tester stops the functional clocks while it shifts
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk l*_rx_clk*}]

# tester ports
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {l*_rx_data* l*_rx_valid* home*_ready config_rsp_ready scan_in* scan_en}]
set tester_outputs [get_ports {home* credit_* config_rsp_* scan_out*} -filter "direction == output"]
set_input_delay {*}$tester -max 2000 -add_delay $tester_inputs
set_input_delay {*}$tester -min 500 -add_delay $tester_inputs
set_output_delay {*}$tester -max 2000 -add_delay $tester_outputs
set_output_delay {*}$tester -min 0 -add_delay $tester_outputs

# test_mode selects the clock muxes ahead of the register that the tester's
# budget counts from, so its delay counts from the clock port instead
set_input_delay -clock scan_clk -max 2000 -add_delay [get_ports test_mode]
set_input_delay -clock scan_clk -min 500 -add_delay [get_ports test_mode]
