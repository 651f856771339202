# Layout tool hooks, sourced by flow/common.tcl

# The layout tool keeps every load on a net that case analysis holds, and
# scan_en is one in functional mode, unless -case_ports asks for buffers there.
proc repair_design_all {} {
    repair_design -case_ports
}
