# ----------------------------------------------------------------------------
# eco.tcl : repair and netlist edits on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

set block  [ord::get_db_block]
set report $::env(ECO_REPORT)
set out    [open $report w]

proc eco_note {message} {
  global out
  puts $out $message
  puts "eco: $message"
}

# ============================================================================
# Constraints and sign-off parasitics
# ============================================================================

# As in the tree stage, scan_en stays free, so that shift paths into SI keep
# their hold repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

proc eco_slacks {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

lassign [eco_slacks] setup_before hold_before
eco_note [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ============================================================================
# Snapshot of the netlist
# ============================================================================

proc eco_snapshot {} {
  set cells [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isFiller] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    dict set cells [$instance getName] [list [$master getName] [lsort $pins] [$instance getLocation]]
  }
  return $cells
}

set cells_before [eco_snapshot]

# ============================================================================
# Netlist edits on the spares
# ============================================================================

# One edit a line: "connect INSTANCE PIN NET", "disconnect INSTANCE PIN" or
# "net NAME" for a new net. Lines starting with # are notes.
set edits     0
set touched   [dict create]
set edit_file $::env(ECO_EDITS)
set handle    [open $edit_file]
set number    0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2 || [$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco: $edit_file:$number: net needs one new name"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect - disconnect {
      set instance [$block findInst [lindex $words 1]]
      if {$instance eq "NULL"} {
        error "eco: $edit_file:$number: no instance [lindex $words 1]"
      }
      set iterm [$instance findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} {
        error "eco: $edit_file:$number: no pin [lindex $words 2] on [lindex $words 1]"
      }
      # A spare that an edit takes is no longer kept from the repairs
      $instance setDoNotTouch 0
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] 1
        $old_net setDoNotTouch 0
        $iterm disconnect
      }
      if {[lindex $words 0] eq "connect"} {
        if {[llength $words] != 4} {
          error "eco: $edit_file:$number: connect needs an instance, a pin and a net"
        }
        set net [$block findNet [lindex $words 3]]
        if {$net eq "NULL"} {
          error "eco: $edit_file:$number: no net [lindex $words 3]"
        }
        $iterm connect $net
        dict set touched [$net getName] 1
      }
    }
    default {
      error "eco: $edit_file:$number: unknown edit '[lindex $words 0]'"
    }
  }
  incr edits
}
close $handle
eco_note "edits: $edits from [file tail $edit_file]"

# ============================================================================
# Repair
# ============================================================================

# The stage repairs only what fails at the sign-off parasitics. Hold is
# repaired to the flow's margin once it falls below the release's floor (0
# unless ECO_HOLD_FLOOR gives one). With nothing failing and no edit, the
# routed database goes on unchanged.
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set hold_floor   0.0
if {[info exists ::env(ECO_HOLD_FLOOR)] && $::env(ECO_HOLD_FLOOR) ne ""} {
  set hold_floor $::env(ECO_HOLD_FLOOR)
}
set repair_setup [expr {$setup_before < 0}]
set repair_hold  [expr {$hold_before < $hold_floor}]

# A release may list the drivers of nets whose slew at SS breaks the limit
# by the sign-off timer, which this timer reads lower on long wires. Each is
# given twice its drive.
set slew_drivers {}
if {[info exists ::env(ECO_SLEW_DRIVERS)] && $::env(ECO_SLEW_DRIVERS) ne ""} {
  set handle [open $::env(ECO_SLEW_DRIVERS)]
  set slew_drivers [split [string trim [read $handle]] \n]
  close $handle
  eco_note "slew: [llength $slew_drivers] drivers to size up"
}
set repair_slew [expr {[llength $slew_drivers] > 0}]

proc eco_stronger {name} {
  if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(\w+)$} $name -> kind drive vt]} {
    error "eco: no stronger cell for $name"
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${kind}x(\\d+)f?_ASAP7_75t_${vt}\$" [$master getName] -> other]
          && $other >= 2 * $drive && ($best eq "" || $other < $best_drive)} {
        set best $master
        set best_drive $other
      }
    }
  }
  if {$best eq ""} {
    error "eco: no stronger cell for $name"
  }
  return $best
}

set repair [expr {$repair_setup || $repair_hold || $repair_slew}]
if {$repair || $edits > 0} {
  remove_fillers
  global_route -start_incremental
  foreach name $slew_drivers {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
      error "eco: no slew driver $name"
    }
    $instance swapMaster [eco_stronger [[$instance getMaster] getName]]
  }
  if {$repair_setup} {
    repair_timing -setup -verbose
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  detailed_placement
  check_placement -verbose
}

# ============================================================================
# Changes
# ============================================================================

set cells_after [eco_snapshot]
set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $entry 0]"
    foreach pin [lindex $entry 1] {
      dict set touched [lindex [split $pin =] 1] 1
    }
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $entry 0]} {
    lappend resized "$name [lindex $old 0] -> [lindex $entry 0]"
  }
  if {[lindex $old 2] ne [lindex $entry 2]} {
    lappend moved $name
  }
  if {[lindex $old 0] ne [lindex $entry 0] || [lindex $old 1] ne [lindex $entry 1] || [lindex $old 2] ne [lindex $entry 2]} {
    foreach pin [concat [lindex $old 1] [lindex $entry 1]] {
      dict set touched [lindex [split $pin =] 1] 1
    }
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $entry 0]"
    foreach pin [lindex $entry 1] {
      dict set touched [lindex [split $pin =] 1] 1
    }
  }
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

set rerouted {}
if {$repair || $edits > 0} {
  foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

eco_note "added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved], nets rerouted [llength $rerouted]"
foreach {title items} [list added $added removed $removed resized $resized moved $moved rerouted $rerouted] {
  foreach item $items {
    puts $out "  $title $item"
  }
}
if {$repair || $edits > 0} {
  lassign [eco_slacks] setup_after hold_after
  eco_note [format "after, with the old parasitics on touched nets: setup %.1f ps, hold %.1f ps" \
    $setup_after $hold_after]
} else {
  eco_note "nothing fails and no edit is listed: the routed database is unchanged"
}
close $out

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
