# ----------------------------------------------------------------------------
# report_cells.tcl : cell count by origin and hold buffers by path
# ----------------------------------------------------------------------------

read_db $::env(CELLS_DB)
set block [ord::get_db_block]

# ============================================================================
# Origin by instance name
# ============================================================================

# The flow names what it adds: clkbuf and clkload (tree), hold (hold
# repair), rebuffer, split, remap, wire, max_* and gain (setup, slew and
# load repair), input and output (port buffers), spare_ (spare cells).
proc origin_of {name master} {
  if {[string match {TAPCELL*} $master]} { return tap }
  if {[string match {spare_*_tie_*} $name]} { return "spare tie" }
  if {[string match {spare_*} $name]} { return spare }
  if {[string match {TIE*} $master]} { return tie }
  if {[regexp {^(clkbuf|clkload)} $name]} { return "clock tree" }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^(rebuffer|split|remap|wire|max_cap|max_length|max_slew|gain|load_slew)[0-9]*} $name]} { return "setup and slew repair" }
  if {[regexp {^(input|output)[0-9]+$} $name] || [string match {port_buffer*} $name]} { return "port buffer" }
  if {[string match {scan_en_buffer_*} $name]} { return "scan enable tree" }
  if {[string match {ICG*} $master]} { return "clock gate" }
  return synthesis
}

# ============================================================================
# Hold buffers by where their chain ends
# ============================================================================

proc output_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_hold {instance} {
  return [regexp {^hold[0-9]+$} [$instance getName]]
}

# Port buffers are looked through, so that a chain is classed by the port
proc is_port_buffer {instance} {
  return [regexp {^(input|output)[0-9]+$|^port_buffer} [$instance getName]]
}

# The class of a chain is its first source (port or register) and the pin
# class of its loads. SI loads are shift paths, all else functional.
proc sink_class {net {depth 0}} {
  set classes {}
  if {$net eq "NULL" || $depth > 64} {
    return $classes
  }
  foreach bterm [$net getBTerms] {
    lappend classes "output port"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[is_hold $instance] || [is_port_buffer $instance]} {
      lappend classes {*}[sink_class [output_net $instance] [expr {$depth + 1}]]
      continue
    }
    set master [[$instance getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[[$instance getMaster] isBlock]} {
      lappend classes "memory pin"
    } elseif {[string match {SDFH*} $master] && $pin eq "SI"} {
      lappend classes "scan input"
    } elseif {[string match {SDFH*} $master] || [string match {DFF*} $master]} {
      lappend classes "register data"
    } else {
      lappend classes logic
    }
  }
  return $classes
}

proc source_class {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "input port"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {![is_hold $driver] && ![is_port_buffer $driver]} {
      if {[[$driver getMaster] isBlock]} {
        return memory
      }
      if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} {
        return register
      }
      return logic
    }
    set net [input_net $driver]
  }
  return none
}

# ============================================================================
# Count
# ============================================================================

set origins [dict create]
set hold_paths [dict create]
set total 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match {FILLER*} $master_name] || [string match {DECAP*} $master_name]} {
    continue
  }
  set origin [origin_of [$instance getName] $master_name]
  dict incr origins $origin
  if {$origin ne "tap"} {
    incr total
  }
  if {$origin ne "hold"} {
    continue
  }
  set net [output_net $instance]
  set classes [lsort -unique [sink_class $net]]
  set source [source_class [input_net $instance]]
  if {[llength $classes] == 0} {
    set classes [list "no load"]
  }
  foreach class $classes {
    set mode [expr {$class eq "scan input" ? "shift" : "functional"}]
    dict incr hold_paths "$mode|$source -> $class"
  }
}

puts [format "cells: %d without taps, fill and macros (%s)" $total [file tail $::env(CELLS_DB)]]
foreach {origin count} [lsort -stride 2 -index 1 -integer -decreasing $origins] {
  puts [format "  %-24s %6d" $origin $count]
}
puts "hold buffers by mode and path, each counted at the loads its chain ends on:"
foreach {path count} [lsort -stride 2 -index 1 -integer -decreasing $hold_paths] {
  lassign [split $path |] mode text
  puts [format "  %-10s %-40s %6d" $mode $text $count]
}
