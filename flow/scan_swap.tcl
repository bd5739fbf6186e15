# ----------------------------------------------------------------------------
# scan_swap.tcl : scan flip-flop substitution
# ----------------------------------------------------------------------------

set database [ord::get_db]
set block    [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Flip-flops and their scan twins
# ----------------------------------------------------------------------------

# Every flip-flop master must have a scan twin of the same drive and Vt, so
# an asynchronous-reset or Q-output flop stops the stage here.
set plain_flops {}
set orphans {}
foreach instance [$block getInsts] {
  set master_name [[$instance getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    set twin [$database findMaster SDFH${drive}_${flavour}]
    if {$twin eq "NULL"} {
      lappend orphans $master_name
    } else {
      lappend plain_flops $instance $twin
    }
  } elseif {[string match {DFF*} $master_name]} {
    lappend orphans $master_name
  }
}
if {[llength $orphans] > 0} {
  error "scan_swap: flip-flops without a scan twin: [lsort -unique $orphans]"
}

# ----------------------------------------------------------------------------
# Substitution
# ----------------------------------------------------------------------------

# The instance is rebuilt under its own name, because odb swaps masters only
# between identical pin lists. SI takes the D net until the chains are
# stitched, so the function holds whatever scan_en does.
set swapped 0
set counts [dict create]
foreach {instance twin} $plain_flops {
  set name     [$instance getName]
  set module   [$instance getModule]
  set group    [$instance getGroup]
  set region   [$instance getRegion]
  set status   [$instance getPlacementStatus]
  set location [$instance getLocation]
  set orient   [$instance getOrient]
  set keep     [$instance isDoNotTouch]

  set pins {}
  foreach iterm [$instance getITerms] {
    set net    [$iterm getNet]
    set modnet [$iterm getModNet]
    if {$net ne "NULL" || $modnet ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net $modnet
    }
  }
  dict incr counts [[$instance getMaster] getName]

  if {$keep} {
    $instance setDoNotTouch 0
  }
  odb::dbInst_destroy $instance
  if {$module ne "NULL" && ![$module isTop]} {
    set scan_flop [odb::dbInst_create $block $twin $name 0 $module]
  } else {
    set scan_flop [odb::dbInst_create $block $twin $name]
  }

  set data_net "NULL"
  foreach {pin net modnet} $pins {
    set iterm [$scan_flop findITerm $pin]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$modnet ne "NULL"} {
      $iterm connect $modnet
    }
    if {$pin eq "D"} {
      set data_net $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  if {$data_net ne "NULL"} {
    [$scan_flop findITerm SI] connect $data_net
  }

  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  if {$keep} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"
dict for {master count} $counts {
  puts [format "scan_swap:   %-28s %6d" $master $count]
}
