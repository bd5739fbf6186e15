# ----------------------------------------------------------------------------
# pins.tcl : pin placement by interface and edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# Track positions in microns: x of the vertical tracks or y of the horizontal.
proc track_positions {block layer_name axis} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set dbu   [$block getDbUnitsPerMicron]
    set raw   [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [lsort -real [lmap position $raw {expr {$position / double($dbu)}}]]
}

# Ports spread evenly over part of a west or east edge, north to south.
proc place_on_side {ports layer x tracks from to} {
    set usable {}
    foreach track $tracks {
        if {$track >= $from && $track <= $to} {
            lappend usable $track
        }
    }
    set count [llength $ports]
    if {$count > [llength $usable] / 2} {
        utl::error FLW 901 "$count pins do not fit between $from and $to um on $layer."
    }
    set step [expr {double([llength $usable]) / $count}]
    set index 0
    foreach port $ports {
        set y [lindex $usable end-[expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Port names of a bus, from one bit to another.
proc bus {name from to} {
    set step  [expr {$to >= $from ? 1 : -1}]
    set names {}
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ============================================================================
# LLR bus, north to south
# ============================================================================

# The band is centred on the pilot-buffer column, which stands a channel's
# width inside the west edge.
set west_channel 16.0
set pilot_width  [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set band_centre  [expr {$core_x0 + $west_channel + $pilot_width / 2}]

# Every third M5 track, so each pin has two free tracks beside it.
set llr_bits    [concat [bus data 0 255] [bus tag 0 7] valid]
set llr_tracks  [track_positions $block M5 x]
set llr_pitch   [expr {[lindex $llr_tracks 1] - [lindex $llr_tracks 0]}]
set llr_span    [expr {3 * $llr_pitch * ([llength $llr_bits] - 1)}]
set llr_first   [lsearch -real -sorted -bisect $llr_tracks [expr {$band_centre - $llr_span / 2}]]

set index $llr_first
foreach bit $llr_bits {
    set x [lindex $llr_tracks $index]
    place_pin -pin_name llr_in_$bit  -layer M5 -location [list $x $die_y1] -force_to_die_boundary
    place_pin -pin_name llr_out_$bit -layer M5 -location [list $x $die_y0] -force_to_die_boundary
    incr index 3
}

# Instances abut only if each south pin has the offset and layer of its
# north partner.
foreach bit $llr_bits {
    set shapes {}
    foreach name [list llr_in_$bit llr_out_$bit] {
        set pin [lindex [[$block findBTerm $name] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
        utl::error FLW 902 "llr_out_$bit does not mirror llr_in_$bit: [join $shapes { against }]."
    }
}

# ============================================================================
# West edge: APB upper, clock at the middle, pilots below, scan lower
# ============================================================================

set west_tracks [track_positions $block M4 y]
set height      [expr {$die_y1 - $die_y0}]
set middle      [expr {($die_y0 + $die_y1) / 2}]

set apb_ports [concat pclk presetn [bus apb_paddr 11 0] apb_psel apb_penable apb_pwrite \
                      [bus apb_pwdata 31 0] [bus apb_prdata 31 0] apb_pready apb_pslverr]
place_on_side $apb_ports M4 $die_x0 $west_tracks [expr {$middle + 0.06 * $height}] [expr {$die_y1 - 0.03 * $height}]

place_on_side {clk rst_n} M4 $die_x0 $west_tracks [expr {$middle - 0.3}] [expr {$middle + 0.3}]

set pilot_ports [concat pil_valid pil_ready pil_first [bus pil_noise 15 0] [bus pil_data 95 0]]
place_on_side $pilot_ports M4 $die_x0 $west_tracks [expr {$die_y0 + 0.22 * $height}] [expr {$middle - 0.02 * $height}]

set scan_ports [concat scan_en scan_mode [bus scan_in 11 0] [bus scan_out 11 0]]
place_on_side $scan_ports M4 $die_x0 $west_tracks [expr {$die_y0 + 0.03 * $height}] [expr {$die_y0 + 0.18 * $height}]

# ============================================================================
# East edge: served estimates in the north corner, interferers in the south
# ============================================================================

# The estimate buffers stand at mid-height against the east core edge (two
# of them and a 4.32 um gap, as placed by the floorplan script), so the
# streams take the free stretches above and below them.
set est_height  [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]
set est_half    [expr {$est_height + 4.32 / 2 + 1.0}]
set east_tracks [track_positions $block M4 y]

foreach stream {srv int} from [list [expr {$middle + $est_half}] [expr {$die_y0 + 2.0}]] \
        to [list [expr {$die_y1 - 2.0}] [expr {$middle - $est_half}]] {
    set ports [concat est_${stream}_valid est_${stream}_ready est_${stream}_last est_${stream}_empty \
                      [bus est_${stream}_port 1 0] [bus est_${stream}_group 6 0] \
                      [bus est_${stream}_data 127 0]]
    place_on_side $ports M4 $die_x1 $east_tracks $from $to
}
