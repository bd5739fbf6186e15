# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chain stitching by placement
# ----------------------------------------------------------------------------

set database [ord::get_db]
set block    [ord::get_db_block]

set chain_count   12
set pclk_chain    11
set enable_fanout 24

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
} else {
  set chain_file scan_chains.txt
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc scan_input_iterms {instance} {
  set inputs {}
  foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Walks a clock net back through buffers, inverters and clock gates to the
# port that feeds it. Any other driver returns an empty name.
proc scan_clock_root {net} {
  set visited {}
  set root ""
  while {$net ne "NULL"} {
    if {[info exists ::scan_clock_cache($net)]} {
      set root $::scan_clock_cache($net)
      break
    }
    lappend visited $net
    set root [scan_input_port $net]
    if {$root ne ""} {
      break
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set instance [$driver getInst]
    if {[string match {ICG*} [[$instance getMaster] getName]]} {
      set net [[$instance findITerm CLK] getNet]
      continue
    }
    set inputs [scan_input_iterms $instance]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach net $visited {
    set ::scan_clock_cache($net) $root
  }
  return $root
}

# Follows a data net back through buffers and inverters. Returns the port
# name, the driving flip-flop or an empty string where logic is met.
proc scan_data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set instance [$driver getInst]
    if {[string match {SDF*} [[$instance getMaster] getName]]} {
      return $instance
    }
    set inputs [scan_input_iterms $instance]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders instances in a serpentine over horizontal bands, about two cell
# pitches tall, alternating direction from band to band.
proc scan_serpentine {instances} {
  if {[llength $instances] < 2} {
    return $instances
  }
  set points {}
  set x_low  inf
  set x_high -inf
  set y_low  inf
  set y_high -inf
  foreach instance $instances {
    lassign [scan_centre $instance] x y
    lappend points [list $instance $x $y]
    set x_low  [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low  [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low))}]
  set band [expr {max(1.0, 2.0 * sqrt($area / [llength $instances]))}]
  set keyed {}
  foreach point $points {
    lassign $point instance x y
    set row [expr {int(($y - $y_low) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $instance]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_distance {instance point} {
  lassign [scan_centre $instance] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc scan_port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

array unset ::scan_clock_cache
set domains [dict create]
set unplaced 0
set stray {}
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {[string match {DFF*} $master_name]} {
    error "scan_stitch: [$instance getName] ($master_name) is not a scan flip-flop, run scan_swap.tcl first"
  }
  if {![string match {SDFH*} $master_name]} {
    continue
  }
  if {![$instance isPlaced]} {
    incr unplaced
  }
  set root [scan_clock_root [[$instance findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    lappend stray "[$instance getName] ($root)"
    continue
  }
  dict lappend domains $root $instance
}
if {$unplaced > 0} {
  error "scan_stitch: $unplaced scan flip-flops are not placed, run after global placement"
}
if {[llength $stray] > 0} {
  error "scan_stitch: [llength $stray] flip-flops are not clocked from clk or pclk: [lrange $stray 0 9]"
}
foreach clock {clk pclk} {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flip-flop is clocked from $clock"
  }
}
set clock_of [dict create]
dict for {clock members} $domains {
  foreach instance $members {
    dict set clock_of $instance $clock
  }
}

# ----------------------------------------------------------------------------
# Chain ends to avoid
# ----------------------------------------------------------------------------

# A chain never ends on the first stage of a synchroniser. That stage is
# found by the register that itria_sync loads from its input, and by any
# flip-flop loaded through buffers alone from a port or from another clock.
set first_stage_registers {}
set sync_source [file normalize [file join [file dirname [info script]] .. rtl itria_sync.sv]]
if {[file exists $sync_source]} {
  set handle [open $sync_source]
  set text [read $handle]
  close $handle
  foreach {match register} [regexp -all -inline {(\w+)\s*<=\s*d\s*;} $text] {
    lappend first_stage_registers $register
  }
}

set avoid_last [dict create]
dict for {instance clock} $clock_of {
  set name [$instance getName]
  foreach register $first_stage_registers {
    if {[string match "*sync*$register*" $name]} {
      dict set avoid_last $instance first_stage
    }
  }
  set source [scan_data_source [[$instance findITerm D] getNet]]
  if {$source ne "" && [$block findBTerm $source] ne "NULL"} {
    dict set avoid_last $instance first_stage
  }
  if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
    dict set avoid_last $instance first_stage
  }
  set output_net [[$instance findITerm QN] getNet]
  if {$output_net ne "NULL" && [llength [$output_net getBTerms]] > 0} {
    dict set avoid_last $instance port_driver
  }
}

# ----------------------------------------------------------------------------
# Chain membership and order
# ----------------------------------------------------------------------------

set clk_flops [scan_serpentine [dict get $domains clk]]
set clk_chains [expr {$chain_count - 1}]
set total [llength $clk_flops]
if {$total < $clk_chains} {
  error "scan_stitch: $total clk flip-flops cannot fill $clk_chains chains"
}
set chains [dict create]
set start 0
for {set index 0} {$index < $clk_chains} {incr index} {
  set end [expr {($index + 1) * $total / $clk_chains}]
  dict set chains $index [lrange $clk_flops $start [expr {$end - 1}]]
  set start $end
}
dict set chains $pclk_chain [scan_serpentine [dict get $domains pclk]]

# Each chain runs from the end nearer its scan_in pin, and its last flop is
# moved back past any flop that must not end it.
dict for {index members} $chains {
  set in_point  [scan_port_point [$block findBTerm "scan_in\[$index\]"]]
  set out_point [scan_port_point [$block findBTerm "scan_out\[$index\]"]]
  set forward [expr {[scan_distance [lindex $members 0] $in_point] + [scan_distance [lindex $members end] $out_point]}]
  set reverse [expr {[scan_distance [lindex $members end] $in_point] + [scan_distance [lindex $members 0] $out_point]}]
  if {$reverse < $forward} {
    set members [lreverse $members]
  }
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    if {![dict exists $avoid_last [lindex $members $position]]} {
      break
    }
  }
  if {$position < 0} {
    error "scan_stitch: chain $index has no flip-flop that may end it"
  }
  set last [lindex $members $position]
  set members [concat [lreplace $members $position $position] [list $last]]
  dict set chains $index $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

dict for {index members} $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous_net
  }

  foreach instance $members {
    set scan_input [$instance findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$instance findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$instance getName]_scan_q"]
      $output connect $previous_net
    }
  }

  # The RTL ties scan_out low. The port leaves that net, and the tie cell
  # and any buffers that then drive nothing are removed.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set dead_net [$out_port getNet]
  if {$dead_net ne "NULL"} {
    $out_port disconnect
  }
  while {$dead_net ne "NULL" && [$dead_net getBTermCount] == 0 && [llength [$dead_net getITerms]] == 1} {
    set driver [scan_driver $dead_net]
    if {$driver eq "NULL"} {
      break
    }
    set instance [$driver getInst]
    set inputs [scan_input_iterms $instance]
    if {[llength $inputs] > 1} {
      break
    }
    set upstream [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $dead_net
    set dead_net $upstream
  }
  $out_port connect $previous_net
}

# ----------------------------------------------------------------------------
# Scan enable buffer tree
# ----------------------------------------------------------------------------

# The enable reaches every scan flop, behind the port buffer if the flow
# added one. Each net that carries it is split by location into clusters of
# at most enable_fanout loads, one buffer each, level by level.
set flavour [lindex [split [[[lindex [dict get $domains clk] 0] getMaster] getName] _] end]
set buffer_master [$database findMaster BUFx4_ASAP7_75t_$flavour]
if {$buffer_master eq "NULL"} {
  error "scan_stitch: no BUFx4_ASAP7_75t_$flavour in the libraries"
}
set enable_nets [dict create]
dict for {instance clock} $clock_of {
  set iterm [$instance findITerm SE]
  dict lappend enable_nets [$iterm getNet] $iterm
}
set levels  0
set buffers 0
dict for {root_net loads} $enable_nets {
  if {$root_net eq "NULL"} {
    error "scan_stitch: [llength $loads] scan flops have no scan enable"
  }
  set level 0
  while {[llength $loads] > $enable_fanout} {
    set by_instance [dict create]
    foreach iterm $loads {
      dict set by_instance [$iterm getInst] $iterm
    }
    set ordered [scan_serpentine [dict keys $by_instance]]
    set next_loads {}
    for {set first 0} {$first < [llength $ordered]} {incr first $enable_fanout} {
      set cluster [lrange $ordered $first [expr {$first + $enable_fanout - 1}]]
      set name "scan_en_buffer_${level}_${buffers}"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      set x 0
      set y 0
      foreach instance $cluster {
        lassign [scan_centre $instance] cx cy
        incr x $cx
        incr y $cy
        set iterm [dict get $by_instance $instance]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      foreach iterm [$buffer getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        } else {
          $iterm connect $root_net
          lappend next_loads $iterm
        }
      }
      incr buffers
    }
    set loads $next_loads
    incr level
  }
  set levels [expr {max($levels, $level)}]
}

# New buffers join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------

# SDFH has only QN, so every flip-flop inverts: a chain of odd length
# returns its input inverted at scan_out.
file mkdir [file dirname $chain_file]
set handle [open $chain_file w]
puts $handle "# chain clock length scan_in scan_out, then flip-flops from scan_in to scan_out"
dict for {index members} [lsort -integer -stride 2 -index 0 $chains] {
  set clock [dict get $clock_of [lindex $members 0]]
  puts $handle "chain $index $clock [llength $members] scan_in\[$index\] scan_out\[$index\]"
  foreach instance $members {
    puts $handle "  [$instance getName]"
  }
}
close $handle

puts "scan_stitch: [dict size $chains] chains, [dict size $avoid_last] flops barred from chain ends, $buffers scan_en buffers in $levels levels"
puts "scan_stitch: chain order in $chain_file"
dict for {index members} [lsort -integer -stride 2 -index 0 $chains] {
  puts [format "scan_stitch:   chain %2d  %-4s %6d flip-flops" $index [dict get $clock_of [lindex $members 0]] [llength $members]]
}
