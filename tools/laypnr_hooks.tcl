# Layout tool hooks, sourced by flow/common.tcl

# The layout tool keeps every load on a net that case analysis holds, and
# scan_en is one in functional mode, unless -case_ports asks for buffers there.
proc repair_design_all {} {
    repair_design -case_ports
}

# The tree builder spends skew on timing unless -max_skew bounds it. The top
# balances its sinks to the partition's core_clk pin and cannot see such skew.
proc build_clock_trees {args} {
    clock_tree_synthesis {*}$args -max_skew 25
}

# Hold repair also pads ends that meet the margin narrowly (RSZ-9495), which
# at the top came to 4,736 cells in one round where no end missed 4 ps. The
# flow's margins already hold the measured gap to sign-off, so only ends that
# miss them are repaired.
proc repair_hold {margin} {
    unset_dont_use {HB*_ASAP7*}
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use {HB*_ASAP7*}
}

# Repair on extracted wires, with routing and extraction again after each round
proc repair_routed {setup_margin hold_margin} {
    global platform
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_args {-hold_missed_only}
}

# The top's detailed routes stop after a wall-clock limit instead of running
# every iteration on an overfull die.
proc route_detail {report seconds} {
    detailed_route -output_drc $report -droute_time_limit $seconds -verbose 1
}

# laypnr hands extracted parasitics to the timer directly
proc extract_for_timing {} {
    extract_parasitics -for_timing
}

# Sizing prices power once -area_per_power is given, and then counts each
# register's clock pin at its clock's rate. Without it, setup repair sized
# 2,731 of the top's flops to x3 and x4 in one trial.
proc price_register_power {} {
    set_opt_config -area_per_power 0.5
}
