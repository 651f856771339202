# Top picture from the final DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_lef build/wcob_link/views/wcob_link.lef
read_def build/wcob/final.def

# Fill hides the cells, and the rails and straps hide the signal wires
file mkdir runs/wcob
save_image -width 900 \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    runs/wcob/layout.png
