# Congestion picture of a placed level: OpenROAD's estimate of routing demand (RUDY) from the
# saved DEF, drawn as a heat map over the cells

set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set macro_views {}
source flow/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach {lef lib} $macro_views {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
