# Layout picture of a saved stage, drawn by OpenROAD from the DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros without the supply grid, wide enough that a cell of the top covers a pixel
save_image -width 3200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
