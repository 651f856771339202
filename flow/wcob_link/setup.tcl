# Constraints and settings read by every stage of the link partition

read_sdc constraints/wcob_link.func.sdc
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFF*_R DFF*_SL SDF*_R SDF*_SL DHL* DLL*}
set_routing_layers -signal M2-M6 -clock M4-M6
