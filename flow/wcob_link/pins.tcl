# Link partition pins
# Each lane owns a quarter of the north edge, lane 0 to the west, with its
# clock in the middle of its quarter. Everything else faces the top on the
# south edge, with core_clk and core_rst_n in the middle.

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set quarter [expr {$die_width / 4.0}]

# lanes, north
foreach lane {0 1 2 3} {
    set data [bus_bits rx_data$lane 64]
    set pins [concat [lrange $data 0 31] rx_valid$lane rx_clk$lane rx_rst${lane}_n [lrange $data 32 63]]
    place_edge_pins $pins north [expr {$lane * $quarter}] [expr {($lane + 1) * $quarter}]
}

# core clock and reset, south centre
set centre [expr {$die_width / 2.0}]
place_edge_pins {core_rst_n core_clk scan_clk} south [expr {$centre - 0.72}] [expr {$centre + 0.72}]

# stores, configuration, status and scan, south
set store [concat store_valid store_ready [bus_bits store_source 4] [bus_bits store_seq 7] \
    [bus_bits store_addr 32] [bus_bits store_mask 32] [bus_bits store_data 256]]
set config [concat config_valid config_ready config_write [bus_bits config_addr 8] \
    [bus_bits config_wdata 32] [bus_bits config_tag 8]]
set status {status_aligned status_restarted status_align_loss status_crc_error status_overflow status_store_drop status_config_drop}
set scan [concat scan_en test_mode [bus_bits scan_in 8] [bus_bits scan_out 8]]
set south [concat $store $config $status $scan]
set half [expr {[llength $south] / 2}]
place_edge_pins [lrange $south 0 [expr {$half - 1}]] south 0 [expr {$centre - 1.0}]
place_edge_pins [lrange $south $half end] south [expr {$centre + 1.0}] $die_width
