# ----------------------------------------------------------------------------
# congestion_picture.tcl : routing congestion map of a placed DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# Global routing on the layers and with the adjustment of the flow. The
# map is this router's own estimate; the flow's figures are in its log.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 30 -verbose

gui::set_heatmap Routing ShowNumbers 0
gui::set_heatmap Routing ShowLegend 1
save_image -width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 700}] \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
