# Link partition constraints that give the core clock but no port delays
create_clock -name core_clk -period 941 [get_ports core_clk]
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]
