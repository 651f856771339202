# Link partition picture from the final DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def build/wcob_link/final.def

# Fill hides the cells, and the rails and straps hide the signal wires
file mkdir runs/wcob_link
save_image -width 640 \
    -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    runs/wcob_link/layout.png
