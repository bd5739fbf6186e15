# ----------------------------------------------------------------------------
# eco_metal.tcl : metal-only netlist edits on a routed database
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
# Snapshot of the cells
# ============================================================================

# Fill and decap cells count too: a metal-only change keeps every cell of
# the base layers in its place.
proc eco_snapshot {} {
  set cells [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
      }
    }
    dict set cells [$instance getName] [list [[$instance getMaster] getName] [lsort $pins] \
      [$instance getLocation] [$instance getOrient]]
  }
  return $cells
}

set cells_before [eco_snapshot]

# ============================================================================
# Netlist edits
# ============================================================================

# One edit a line: "connect INSTANCE PIN NET", "disconnect INSTANCE PIN" or
# "net NAME" for a new net. Lines starting with # are notes. Every net that
# loses or gains a pin is rerouted whole.
global_route -start_incremental

set edits     0
set touched   [dict create]
set spares    [dict create]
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
      # A spare that an edit takes, and its tie net, are no longer kept
      if {[string match {spare_*} [$instance getName]]} {
        dict set spares [$instance getName] [[$instance getMaster] getName]
      }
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
        $net setDoNotTouch 0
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
eco_note "edits: $edits from [file tail $edit_file], on [dict size $spares] spare cells"

# ============================================================================
# Cells: nothing added, removed, resized or moved
# ============================================================================

set cells_after [eco_snapshot]
set changed_cells 0
set rewired {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    eco_note "added $name [lindex $entry 0]"
    incr changed_cells
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $entry 0] || [lindex $old 2] ne [lindex $entry 2] || [lindex $old 3] ne [lindex $entry 3]} {
    eco_note "resized or moved $name: $old -> $entry"
    incr changed_cells
  }
  if {[lindex $old 1] ne [lindex $entry 1]} {
    lappend rewired "$name [lindex $entry 0]"
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    eco_note "removed $name [lindex $entry 0]"
    incr changed_cells
  }
}
if {$changed_cells > 0} {
  close $out
  error "eco: $changed_cells cells added, removed, resized or moved in a metal-only ECO"
}
eco_note "cells added 0, removed 0, resized 0, moved 0; rewired [llength $rewired]"
foreach item [lsort $rewired] {
  puts $out "  rewired $item"
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

set rerouted {}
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
eco_note "nets rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $out "  rerouted $name"
}

# ============================================================================
# Scan chains of the edited netlist
# ============================================================================

# Each chain is walked from its scan_in port through SI pins, across the
# buffers and inverters that hold repair put on shift paths, and must end on
# the scan_out port of the base chain file. Clocks come from that file.
proc eco_walk {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set master   [[$instance getMaster] getName]
      if {[string match {SDFH*} $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $instance
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$instance getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set base_chains [open $::env(ECO_BASE_CHAINS)]
set headers {}
while {[gets $base_chains line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    lappend headers $line
  }
}
close $base_chains

set chain_file [open $::env(RESULTS_DIR)/scan_chains_final.txt w]
puts $chain_file "# chain clock length scan_in scan_out, then flip-flops from scan_in to scan_out"
set chain_total 0
foreach header $headers {
  lassign $header word index clock length in_port out_port
  set net [[$block findBTerm $in_port] getNet]
  set members {}
  while {1} {
    lassign [eco_walk $net] next ports
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1 || [llength $members] > 20000} {
      error "eco: chain $index forks or does not end after [llength $members] flip-flops"
    }
    set flop [lindex $next 0]
    lappend members [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  if {[lsearch -exact $ports $out_port] < 0} {
    error "eco: chain $index ends on '$ports', not on $out_port"
  }
  puts $chain_file "chain $index $clock [llength $members] $in_port $out_port"
  foreach name $members {
    puts $chain_file "  $name"
  }
  eco_note "chain $index: [llength $members] flip-flops (base $length)"
  incr chain_total [llength $members]
}
close $chain_file
eco_note "scan chains: [llength $headers] walked from scan_in to scan_out, $chain_total flip-flops"

close $out

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
