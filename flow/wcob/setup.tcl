# Constraints and settings read by every stage of the top

read_sdc constraints/wcob.func.sdc
source $platform/setRC.tcl

# Placement estimates
# The kit's signal wire values (32.3 ohm and 0.173 fF a micron) fit blocks
# routed mostly on M2 and M3. The top's long nets run higher: sign-off of the
# layout of commit ac6af92 read 197, 199, 338, 155, 302 and 104 mm of wire on
# M2 to M7, whose layer values average 24.0 ohm and 0.1745 fF a micron over
# those lengths. Placement repair takes these, so that it does not buffer
# wires for a resistance that the routes do not have. Global-route estimates
# and extraction take their own layers and are not affected.
set_wire_rc -signal -resistance 2.40E-02 -capacitance 1.745E-01

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFF*_R DFF*_SL SDF*_R SDF*_SL DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Register clock power in sizing
# The top's placement repair now buffers less, and setup repair sized more
# flops up instead: 2,731 at x3 and x4 in a trial, against 1,086 in release
# 1.0, whose registers drew 0.9 mW less on the workload.
price_register_power
