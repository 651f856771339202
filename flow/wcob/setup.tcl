# Constraints and settings read by every stage of the top

read_sdc constraints/wcob.func.sdc
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFF*_R DFF*_SL SDF*_R SDF*_SL DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
