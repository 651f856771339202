# Detailed route of the touched nets, with filler and supply checks, for both ECO rounds

proc route_touched {report} {
    set seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 900}]
    route_detail $report $seconds
    set fillers {}
    foreach vt {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    check_supply_pins
}
