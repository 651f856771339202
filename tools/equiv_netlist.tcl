# Netlist of a placed database for the equivalence check, without scan outputs and tap cells
read_db $::env(DATABASE)
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST)
