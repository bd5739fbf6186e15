# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

set utilisation_target 0.52
set utilisation_band   0.03
set aspect_low         1.4
set aspect_high        1.6
set signal_top_layer   M7
set chain_count        12
set pclk_chain         11
set spare_clusters     38
set spare_cluster_size 12
set spare_share_low    0.008
set spare_share_high   0.015
set die_height         {}
set die_width_max      {}

# A release with an outline of its own sets its targets again in a file
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  if {![file isfile $::env(CHECK_TARGETS)]} {
    puts "floorplan check: FAIL: missing targets $::env(CHECK_TARGETS)"
    exit 1
  }
  source $::env(CHECK_TARGETS)
}

set failures 0

proc fail {message} {
  puts "floorplan check: FAIL: $message"
  incr ::failures
}

proc report {message} {
  puts "floorplan check: $message"
}

proc stop {message} {
  fail $message
  puts "0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set def_file    $::env(CHECK_DEF)
set config_file [file normalize $::env(CHECK_CONFIG)]
foreach path [list $def_file $config_file] {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
}

# The settings are read through make, as the flow reads them: the design's
# config.mk first, then the platform's, which fills in what it leaves open.
set names {PLATFORM TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
           CORE_UTILIZATION DIE_AREA}
set makefile "include $config_file\nPLATFORM_DIR ?= \$(FLOW_HOME)/platforms/\$(PLATFORM)\ninclude \$(PLATFORM_DIR)/config.mk\nsettings:\n"
foreach name $names {
  append makefile "\t@echo '$name=\$($name)'\n"
}
if {[catch {exec make --no-print-directory -s -f - settings DESIGN_CONFIG=$config_file FLOW_HOME=$::env(FLOW_HOME) << $makefile} output]} {
  stop "flow settings unreadable: $output"
}
set settings [dict create]
foreach line [split $output "\n"] {
  if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name {PLATFORM TECH_LEF SC_LEF MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    stop "flow setting $name is empty"
  }
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

set lef_files [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] [dict get $settings ADDITIONAL_LEFS]]
foreach lef $lef_files {
  if {![file isfile $lef]} {
    stop "missing LEF $lef"
  }
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $def_file"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die  [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / $::dbu}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[dict get $settings MAX_ROUTING_LAYER] ne $signal_top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $signal_top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Signal wiring is read from the DEF text, since only a routed design has any.
set high_wires 0
set handle [open $def_file]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END\s+NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
close $handle
if {$high_wires > 0} {
  fail "$high_wires signal wire segments above $signal_top_layer"
}
report "signal layers: MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], pins and wires at or below $signal_top_layer"

# ----------------------------------------------------------------------------
# Utilisation and outline
# ----------------------------------------------------------------------------

# The floorplan figure counts each scan flop at the area of its plain twin
# and leaves out the buffers that the flow adds after synthesis, so that it
# can be held to the starting utilisation.
set macro_area 0.0
set cell_area  0.0
set start_area 0.0
set database [ord::get_db]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$instance getName]
  if {[string match {spare_*} $name]} {
    continue
  }
  if {[string match {BUF*} [$master getName]]
      && [regexp {^(input|output|scan_en_buffer_|place|rebuffer|split|wire|clkbuf|clkload|cts|hold)} $name]} {
    continue
  }
  if {[regexp {^SDFH(x[0-9]+)_(.*)$} [$master getName] -> drive flavour]} {
    set twin [$database findMaster DFFHQN${drive}_${flavour}]
    if {$twin ne "NULL"} {
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
  }
  set start_area [expr {$start_area + $area}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_utilisation [expr {($cell_area + $macro_area) / $core_area}]
set start_utilisation  [expr {($start_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dy]) / [$core dx]}]

report [format "core %.2f x %.2f um, aspect %.2f, macros %.0f um2, cells %.0f um2" \
  [microns [$core dx]] [microns [$core dy]] $aspect $macro_area $cell_area]
report [format "utilisation %.1f%% placed, %.1f%% at the floorplan stage (target %.0f%% +- %.0f)" \
  [expr {100 * $placed_utilisation}] [expr {100 * $start_utilisation}] [expr {100 * $utilisation_target}] [expr {100 * $utilisation_band}]]
if {abs($start_utilisation - $utilisation_target) > $utilisation_band} {
  fail [format "floorplan utilisation %.1f%% outside %.0f%% +- %.0f" [expr {100 * $start_utilisation}] \
    [expr {100 * $utilisation_target}] [expr {100 * $utilisation_band}]]
}
if {[dict get $settings DIE_AREA] ne ""} {
  set die_setting [lmap value [dict get $settings DIE_AREA] {expr {round($value * $dbu)}}]
  if {$die_setting ne [box_of $die]} {
    fail "the DEF die [lmap value [box_of $die] {microns $value}] is not DIE_AREA [dict get $settings DIE_AREA]"
  }
}
if {$die_height ne "" && abs([microns [$die dy]] - $die_height) > 0.001} {
  fail [format "die height %.3f um, expected %.3f" [microns [$die dy]] $die_height]
}
if {$die_width_max ne "" && [microns [$die dx]] > $die_width_max + 0.001} {
  fail [format "die width %.3f um over %.3f" [microns [$die dx]] $die_width_max]
}
report [format "die %.3f x %.3f um, %.1f um2" [microns [$die dx]] [microns [$die dy]] \
  [expr {[microns [$die dx]] * [microns [$die dy]]}]]
if {[dict get $settings CORE_UTILIZATION] ne ""
    && abs([dict get $settings CORE_UTILIZATION] / 100.0 - $utilisation_target) > $utilisation_band} {
  fail "CORE_UTILIZATION [dict get $settings CORE_UTILIZATION] is outside the band"
}
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "core aspect %.2f outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
}

# ----------------------------------------------------------------------------
# Macros: keep-outs, placement and orientation
# ----------------------------------------------------------------------------

set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros $instance
  }
}

# Pins face the macro edge that holds their shapes.
proc pin_side {instance} {
  lassign [box_of [$instance getBBox]] x0 y0 x1 y1
  set sides {}
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set distances [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    lappend sides [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "mixed"}]
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_of [$row getBBox]]
}

# Standard cells are held to the keep-outs only once they are legal, that
# is every cell sits on a row origin, because global placement lets them overlap.
set legal 1
set row_origins [dict create]
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set cells {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {![$instance isPlaced] || ![dict exists $row_origins [lindex [$instance getLocation] 1]]} {
    set legal 0
  }
  lappend cells $instance
}

set counts [dict create pilot 0 estimate 0 coefficient 0]
set estimate_rams {}
set core_box [box_of $core]
foreach macro $macros {
  set name [$macro getName]
  set box [box_of [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]

  if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $keepout [box_of [$other getBBox]]]} {
      fail "$name and [$other getName] are closer than the keep-out"
    }
  }
  set intruding_rows 0
  foreach row $rows {
    if {[overlaps $row $keepout]} {
      incr intruding_rows
    }
  }
  if {$intruding_rows > 0} {
    fail "$intruding_rows rows enter the keep-out of $name"
  }
  if {$legal} {
    set intruding_cells 0
    foreach cell $cells {
      if {[overlaps [box_of [$cell getBBox]] $keepout]} {
        incr intruding_cells
      }
    }
    if {$intruding_cells > 0} {
      fail "$intruding_cells cells inside the keep-out of $name"
    }
  }

  set side [pin_side $macro]
  set orient [$macro getOrient]
  if {[string match {*u_pilot_ram*} $name]} {
    dict incr counts pilot
    if {$orient ne "MY" || $side ne "east"} {
      fail "$name is $orient with pins $side, expected mirrored (MY) with pins east"
    }
  } elseif {[string match {*u_est_ram*} $name]} {
    dict incr counts estimate
    lappend estimate_rams [list $macro [expr {($x0 + $x1) / 2}] $side]
  } elseif {[string match {*u_coef_ram*} $name]} {
    dict incr counts coefficient
    set offset_x [expr {abs(($x0 + $x1) / 2.0 - ($cx0 + $cx1) / 2.0) / ($cx1 - $cx0)}]
    set offset_y [expr {abs(($y0 + $y1) / 2.0 - ($cy0 + $cy1) / 2.0) / ($cy1 - $cy0)}]
    if {$offset_x > 0.15 || $offset_y > 0.15} {
      fail [format "%s is %.0f%% and %.0f%% of the core from its centre" $name [expr {100 * $offset_x}] [expr {100 * $offset_y}]]
    }
  } else {
    fail "$name is a macro of no known role"
  }
  report [format "macro %-34s %-16s %-4s pins %-5s at (%.2f, %.2f)" $name [[$macro getMaster] getName] $orient $side [microns $x0] [microns $y0]]
}
foreach {role expected} {pilot 4 estimate 4 coefficient 1} {
  if {[dict get $counts $role] != $expected} {
    fail "[dict get $counts $role] $role memories, expected $expected"
  }
}

# Estimate buffers stand in two columns with their pins facing the channel
# between them.
if {[llength $estimate_rams] > 0} {
  set centres [lsort -integer -unique [lmap entry $estimate_rams {lindex $entry 1}]]
  set channel_x [expr {([lindex $centres 0] + [lindex $centres end]) / 2}]
  if {[llength $centres] != 2} {
    fail "estimate memories stand in [llength $centres] columns, expected 2"
  }
  foreach entry $estimate_rams {
    lassign $entry macro centre side
    set facing [expr {$centre <= $channel_x ? "east" : "west"}]
    if {$side ne $facing} {
      fail "[$macro getName] has pins $side, expected $facing towards the shared channel"
    }
  }
}
report "keep-outs of [microns $halo_x] x [microns $halo_y] um around [llength $macros] macros, cells [expr {$legal ? "checked" : "not legal yet, rows only"}]"

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die $::die
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set edge_rules {
  llr_in_*  north
  llr_out_* south
  est_*     east
  clk       west
  rst_n     west
  pclk      west
  presetn   west
  apb_*     west
  pil_*     west
  scan_*    west
}
set edge_counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    fail "pin $name is not placed"
    continue
  }
  set expected ""
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set edge [pin_edge $bterm]
  dict incr edge_counts $edge
  if {$expected eq ""} {
    fail "pin $name has no edge rule"
  } elseif {$edge ne $expected} {
    fail "pin $name on the $edge edge, expected $expected"
  }
}
report "pin edges: [join [lmap {edge count} $edge_counts {string cat "$count $edge"}] {, }]"

# Each south LLR pin has the offset and layer of its north partner.
set pairs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {llr_in_*} $name]} {
    continue
  }
  set partner [$block findBTerm [string map {llr_in_ llr_out_} $name]]
  if {$partner eq "NULL"} {
    fail "$name has no llr_out partner"
    continue
  }
  set north_box [[lindex [$bterm getBPins] 0] getBBox]
  set south_box [[lindex [$partner getBPins] 0] getBBox]
  set north_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set south_layer [[lindex [[lindex [$partner getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$north_box xMin] != [$south_box xMin] || [$north_box xMax] != [$south_box xMax]} {
    fail [format "%s at x %.3f, its partner at x %.3f" $name [microns [$north_box xMin]] [microns [$south_box xMin]]]
  }
  if {[$north_layer getName] ne [$south_layer getName]} {
    fail "$name on [$north_layer getName], its partner on [$south_layer getName]"
  }
  incr pairs
}
report "LLR pin pairs matched in offset and layer: $pairs"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc single_input {instance} {
  set inputs {}
  set outputs {}
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists ::clock_cache($net)]} {
      return $::clock_cache($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::clock_cache($net) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set instance [$driver getInst]
    if {[string match {ICG*} [[$instance getMaster] getName]]} {
      set net [[$instance findITerm CLK] getNet]
    } elseif {[llength [set pins [single_input $instance]]] == 2} {
      set net [[lindex $pins 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Source of a data net through buffers and inverters: an input port name, a
# flip-flop, or nothing where logic is met.
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set instance [$driver getInst]
    if {[string match {SDF*} [[$instance getMaster] getName]]} {
      return [list flop $instance]
    }
    if {[llength [set pins [single_input $instance]]] != 2} {
      return {}
    }
    set net [[lindex $pins 0] getNet]
  }
  return {}
}

# Scan loads of a net, through buffers and inverters: SI pins and scan_out
# ports, each with the number of inverters passed.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master_name [[$instance getMaster] getName]
      if {[string match {SDF*} $master_name]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $instance $inversions]
        }
      } elseif {[llength [set pins [single_input $instance]]] == 2} {
        lappend queue [list [[lindex $pins 1] getNet] [expr {$inversions + [string match {INV*} $master_name]}]]
      }
    }
  }
  return $found
}

set scan_flops [dict create]
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {[string match {spare_*} [$instance getName]]} {
    continue
  }
  if {[string match {SDF*} $master_name]} {
    dict set scan_flops $instance 0
  } elseif {[string match {DFF*} $master_name]} {
    fail "[$instance getName] ($master_name) is not a scan flip-flop"
  }
}

set clk_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    fail "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set inversions 0
  set clocks {}
  set ending ""
  set last NULL
  while {$ending eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after $length flip-flops"
      break
    }
    lassign [lindex $loads 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      set ending [expr {$target eq "scan_out\[$index\]" ? "ok" : "ends on $target"}]
      break
    }
    if {[dict get $scan_flops $target] != 0} {
      set ending "reaches [$target getName] twice"
      break
    }
    dict set scan_flops $target [expr {$index + 1}]
    set last $target
    incr length
    incr inversions
    lappend clocks [clock_root [[$target findITerm CLK] getNet]]
    set net [[$target findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set expected_clock [expr {$index == $pclk_chain ? "pclk" : "clk"}]
  report [format "chain %2d  %-10s %5d flip-flops, %d inversions, %s" $index [join $clocks ,] $length $inversions $ending]
  if {$ending ne "ok"} {
    fail "chain $index: $ending"
  }

  # A flop loaded straight from a port or from another clock is the first
  # stage of a synchroniser, and no chain may end on it.
  if {$last ne "NULL"} {
    lassign [data_source [[$last findITerm D] getNet]] kind source
    if {$kind eq "port"} {
      fail "chain $index ends on [$last getName], loaded from port $source"
    } elseif {$kind eq "flop" && [clock_root [[$source findITerm CLK] getNet]] ne [lindex $clocks 0]} {
      fail "chain $index ends on [$last getName], loaded from [$source getName] of another clock"
    }
  }
  if {$clocks ne [list $expected_clock]} {
    fail "chain $index clocked by {$clocks}, expected $expected_clock"
  }
  if {$index != $pclk_chain} {
    lappend clk_lengths $length
  }
}
set outside 0
dict for {instance chain} $scan_flops {
  if {$chain == 0} {
    incr outside
  }
}
if {$outside > 0} {
  fail "$outside scan flip-flops are on no chain"
}
if {[llength $clk_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  if {$spread > 1} {
    fail "clk chain lengths differ by $spread"
  }
}
report "[dict size $scan_flops] scan flip-flops, $outside outside the chains"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares are named spare_CLUSTER_KIND_COPY, ties spare_CLUSTER_tie_COPY. The
# DEF carries no dont_touch, so a spare that a repair resized or removed
# shows by its master and the count. Every input but the flop's clock must
# be on a tie net.
set spare_masters [dict create inv INVx2 buf BUFx4 nand NAND2x1 nor NOR2x1 aoi AOI21x1 oai OAI21x1 \
                     xor XOR2x1 ao AO22x1 flop SDFHx1 tie TIELOx1]
set spare_cells  0
set spare_flops  0
set spare_ties   0
set logic_cells  0
set cluster_seen [dict create]
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set name [$instance getName]
  if {![regexp {^spare_(\d+)_(\w+)_\d+$} $name -> cluster kind]} {
    incr logic_cells
    continue
  }
  if {![$instance isPlaced]} {
    fail "spare $name is not placed"
  }
  if {![dict exists $spare_masters $kind] || ![string match "[dict get $spare_masters $kind]_*" [$master getName]]} {
    fail "spare $name is a [$master getName]"
  }
  if {$kind eq "tie"} {
    incr spare_ties
    continue
  }
  incr spare_cells
  dict incr cluster_seen $cluster
  foreach iterm [$instance getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin eq "CLK"} {
      continue
    }
    if {$net eq "NULL" || ![string match {spare_*_tie_net_*} [$net getName]]} {
      fail "spare $name/$pin is not on a tie net"
    }
  }
  if {$kind eq "flop"} {
    incr spare_flops
  }
}
set spare_share [expr {double($spare_cells) / max(1, $logic_cells)}]
report [format "spares: %d cells (%d flops) in %d clusters, %d ties, %.2f%% of %d logic cells" \
  $spare_cells $spare_flops [dict size $cluster_seen] $spare_ties [expr {100 * $spare_share}] $logic_cells]
if {$spare_cells != $spare_clusters * $spare_cluster_size || [dict size $cluster_seen] != $spare_clusters} {
  fail "expected $spare_clusters spare clusters of $spare_cluster_size cells"
}
if {$spare_flops != $spare_clusters} {
  fail "$spare_flops spare flops, expected one a cluster"
}
if {$spare_share < $spare_share_low || $spare_share > $spare_share_high} {
  fail [format "spare share %.2f%% outside %.1f%% to %.1f%%" [expr {100 * $spare_share}] \
    [expr {100 * $spare_share_low}] [expr {100 * $spare_share_high}]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "0 passed, 1 failed"
  exit 1
}
puts "1 passed, 0 failed"
exit 0
