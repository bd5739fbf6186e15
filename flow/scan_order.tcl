# ----------------------------------------------------------------------------
# scan_order.tcl : chain order by clock tree leaf after the tree is built
# ----------------------------------------------------------------------------

# Each chain keeps its flip-flops and its two ends from scan_stitch.tcl. In
# between, the flops are taken leaf net by leaf net in the order of a walk of
# the built tree, so that most shift hops stay on one leaf buffer and the
# rest cross between close branches. A hop across distant branches sees
# their skew and derate, and needs hold buffers on its SI pin.

set block       [ord::get_db_block]
set chain_file  $::env(RESULTS_DIR)/scan_chains.txt
set ordered_file $::env(RESULTS_DIR)/scan_chains_final.txt

# ============================================================================
# Tree walk
# ============================================================================

proc order_output_net {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc order_centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets get increasing keys in walk order. Branches under one net are
# walked from the bottom left upward, by their driver's place.
set ::order_leaf_key [dict create]
set pending {}
foreach port {clk pclk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set key 0
set visited [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set branches {}
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master   [[$instance getMaster] getName]
    if {[string match {SDFH*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set has_flop 1
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {ICG*} $master]} {
      if {[string match {ICG*} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [order_centre $instance] x y
      lappend branches [list $y $x [order_output_net $instance]]
    }
  }
  if {$has_flop} {
    dict set ::order_leaf_key $net $key
    incr key
  }
  set children {}
  foreach branch [lsort -integer -index 0 [lsort -integer -index 1 $branches]] {
    lappend children [lindex $branch 2]
  }
  set pending [concat $children $pending]
}

# ============================================================================
# Chains from the stitch
# ============================================================================

set chains {}
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index clock length in_port out_port]} {
    lappend chains [dict create index $index clock $clock in_port $in_port out_port $out_port members {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set chain [lindex $chains end]
    dict lappend chain members $name
    lset chains end $chain
  }
}
close $handle

# ============================================================================
# Order inside each chain
# ============================================================================

proc order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set moved_hops 0
set leaf_hops  0
set ordered_chains {}
foreach chain $chains {
  set names [dict get $chain members]
  set instances {}
  foreach name $names {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
      error "scan_order: [dict get $chain index] lists $name, which is not in the design"
    }
    lappend instances $instance
  }
  set first [lindex $instances 0]
  set last  [lindex $instances end]

  # Middle flops by leaf key
  set groups [dict create]
  foreach instance [lrange $instances 1 end-1] {
    set leaf [[$instance findITerm CLK] getNet]
    if {![dict exists $::order_leaf_key $leaf]} {
      error "scan_order: [$instance getName] hangs on a clock net that the walk did not reach"
    }
    dict lappend groups [dict get $::order_leaf_key $leaf] $instance
  }

  # Nearest neighbour inside a leaf, from where the chain stands
  set order [list $first]
  set here [order_centre $first]
  foreach leaf [lsort -integer [dict keys $groups]] {
    set left [dict get $groups $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance inf
      for {set position 0} {$position < [llength $left]} {incr position} {
        set distance [order_distance $here [order_centre [lindex $left $position]]]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set next [lindex $left $best]
      lappend order $next
      set here [order_centre $next]
      set left [lreplace $left $best $best]
    }
  }
  if {$last ne $first} {
    lappend order $last
  }
  if {[llength $order] != [llength $instances]} {
    error "scan_order: chain [dict get $chain index] lost flip-flops ([llength $order] of [llength $instances])"
  }

  # Stitch again from the net on the first SI
  set previous_net [[$first findITerm SI] getNet]
  set previous_leaf ""
  foreach instance $order {
    set scan_input [$instance findITerm SI]
    set leaf [[$instance findITerm CLK] getNet]
    if {$instance ne $first} {
      if {[$scan_input getNet] ne $previous_net} {
        incr moved_hops
        $scan_input disconnect
        $scan_input connect $previous_net
      }
      if {$leaf eq $previous_leaf} {
        incr leaf_hops
      }
    }
    set previous_net  [[$instance findITerm QN] getNet]
    set previous_leaf $leaf
  }

  set names {}
  foreach instance $order {
    lappend names [$instance getName]
  }
  dict set chain members $names
  lappend ordered_chains $chain
}

# ============================================================================
# Chain order file
# ============================================================================

# The stitch's file stays as it is, because it describes the placed netlist.

set handle [open $ordered_file w]
puts $handle "# chain clock length scan_in scan_out, then flip-flops from scan_in to scan_out"
set hops 0
foreach chain $ordered_chains {
  set members [dict get $chain members]
  incr hops [expr {[llength $members] - 1}]
  puts $handle "chain [dict get $chain index] [dict get $chain clock] [llength $members] [dict get $chain in_port] [dict get $chain out_port]"
  foreach name $members {
    puts $handle "  $name"
  }
}
close $handle

puts "scan_order: [llength $ordered_chains] chains, $moved_hops of $hops hops moved, $leaf_hops hops within one leaf net"
puts "scan_order: chain order in $ordered_file"
