# ----------------------------------------------------------------------------
# floorplan.tcl : macro placement and LLR fences
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Instances of a macro master, by the first index in their names (antenna).
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set index 0
            regexp {\[(\d+)\]} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu    [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set pilot_rams [macros_of $block fakeram7_128x64]
set est_rams   [macros_of $block fakeram_256x64]
set coef_rams  [macros_of $block fakeram7_256x32]
if {[llength $pilot_rams] != 4 || [llength $est_rams] != 4 || [llength $coef_rams] != 1} {
    utl::error FLW 910 "Expected 4 pilot, 4 estimate and 1 coefficient macros, found\
        [llength $pilot_rams], [llength $est_rams] and [llength $coef_rams]."
}

# ============================================================================
# LLR band and fences
# ============================================================================

# The band follows the LLR pins, which sit over the pilot-buffer column.
set llr_xs {}
foreach bterm [$block getBTerms] {
    if {[string match llr_in_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend llr_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set band_x0     [expr {[tcl::mathfunc::min {*}$llr_xs] - 1.0}]
set band_x1     [expr {[tcl::mathfunc::max {*}$llr_xs] + 1.0}]
set band_centre [expr {($band_x0 + $band_x1) / 2}]

# Each fence holds one LLR stage and the clock gate of its data flops, at
# half density, in whole rows.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach stage {stage1 stage2} {
    set area 0.0
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "u_llr.${stage}_*" $name] || [string match "u_llr.u_${stage}_gate.*" $name]} {
            lappend members $inst
            lassign [size_of $inst] width height
            set area [expr {$area + $width * $height}]
        }
    }
    if {![llength $members]} {
        utl::error FLW 911 "No LLR $stage registers found under u_llr."
    }
    set rows [expr {int(ceil(2.0 * $area / ($band_x1 - $band_x0) / $row_height))}]
    set fence_height($stage) [expr {$rows * $row_height}]
    set fence_members($stage) $members
}

set fence_box(stage1) [list $band_x0 [expr {$core_y1 - $fence_height(stage1)}] $band_x1 $core_y1]
set fence_box(stage2) [list $band_x0 $core_y0 $band_x1 [expr {$core_y0 + $fence_height(stage2)}]]

foreach stage {stage1 stage2} {
    set region [odb::dbRegion_create $block llr_$stage]
    lassign [lmap value $fence_box($stage) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region llr_$stage]
    foreach inst $fence_members($stage) {
        $group addInst $inst
    }
}

# ============================================================================
# Pilot buffers: one column under the LLR band, pins facing east
# ============================================================================

# Antenna 0 is at the south; the column spreads evenly between the fences.
lassign [size_of [lindex $pilot_rams 0]] pilot_width pilot_height
set pilot_x   [expr {$band_centre - $pilot_width / 2}]
set column_y0 [expr {$core_y0 + $fence_height(stage2) + 2.0}]
set column_y1 [expr {$core_y1 - $fence_height(stage1) - 2.0}]
set pitch     [expr {($column_y1 - $column_y0) / 4}]
foreach ram $pilot_rams antenna {0 1 2 3} {
    set y [expr {$column_y0 + ($antenna + 0.5) * $pitch - $pilot_height / 2}]
    place_fixed $ram $pilot_x $y MY
}

# ============================================================================
# Estimate buffers: two columns of two at the east edge, pins facing a
# shared channel
# ============================================================================

# The eastern column is flush with the core edge, to avoid a sliver of short
# rows, and the pair stands at mid-height so that both east corners stay free
# for the estimate pins.
set est_channel 13.0
set est_gap     4.32
lassign [size_of [lindex $est_rams 0]] est_width est_height
set east_x  [expr {$core_x1 - $est_width}]
set west_x  [expr {$east_x - $est_channel - $est_width}]
set lower_y [expr {($core_y0 + $core_y1 - $est_gap) / 2 - $est_height}]
set upper_y [expr {($core_y0 + $core_y1 + $est_gap) / 2}]
foreach ram $est_rams \
        x [list $west_x $east_x $west_x $east_x] \
        y [list $lower_y $lower_y $upper_y $upper_y] \
        orientation {MY R0 MY R0} {
    place_fixed $ram $x $y $orientation
}

# ============================================================================
# Coefficient table at the centre of the lanes
# ============================================================================

# Every slot reads the windows of all four antennas, which sit east of the
# pilot column, and takes its coefficient word from the table. The table
# therefore sits midway between the pilot column and the estimate columns,
# level with the middle of the column, and the placer spreads the slots
# around it.
set coef_ram [lindex $coef_rams 0]
lassign [size_of $coef_ram] coef_width coef_height
set lanes_x0 [expr {$pilot_x + $pilot_width}]
set coef_x   [expr {($lanes_x0 + $west_x - $coef_width) / 2}]
set coef_y   [expr {($column_y0 + $column_y1 - $coef_height) / 2}]
place_fixed $coef_ram $coef_x $coef_y R0
