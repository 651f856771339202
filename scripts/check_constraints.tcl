# Reads one mode's constraints on a placed level, stops at the first query
# that matches nothing, and then at anything that they leave unconstrained. Run from the project root with LEVEL (wcob_link
# or wcob) and MODE (func or shift); SDC names another file to read.

set level $::env(LEVEL)
set mode $::env(MODE)
source flow/common.tcl

read_libraries
if {$level eq "wcob"} { read_macro_views }
read_db $results/3_place.odb

# Each name or pattern in a query of the constraints must find something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                set patterns [concat $patterns $word]
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::unchecked_QUERY {*}$options $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        return [::unchecked_QUERY {*}$args]
    }]
}

read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
puts "constraints of $level in $mode mode: every query matched"

# The resets are bounded by set_max_delay alone, so check_setup lists them
estimate_parasitics -placement
check_constrained {*rx_rst*_n u_link*/rx_rst*_n core_rst_n}
puts "constraints of $level in $mode mode: nothing unconstrained"
