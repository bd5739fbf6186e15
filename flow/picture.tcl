# ----------------------------------------------------------------------------
# picture.tcl : layout picture from a DEF
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros without the supply grid, which would hide them
set width 900
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}

# Signal wires too for a full picture, cells and macros alone for a small one
set signals true
if {[info exists ::env(LAYOUT_CELLS_ONLY)]} {
    set signals false
}
save_image -width $width -display_option "Nets/Signal $signals" -display_option "Nets/Clock $signals" -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
