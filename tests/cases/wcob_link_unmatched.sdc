# Link partition constraints with one port among others that the design does not have
create_clock -name core_clk -period 941 [get_ports core_clk]
set_input_delay -clock core_clk 100 [get_ports {store_ready store_grant config_ready}]
