# ----------------------------------------------------------------------------
# check_place.tcl : constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------------

set faults 0

proc fault {message} {
  puts "place check: FAIL: $message"
  incr ::faults
}

# ----------------------------------------------------------------------------
# Placed design and its own constraints
# ----------------------------------------------------------------------------

# The functional SDC is read again from its source, because the SDC that the
# flow writes back names only the objects that were found.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

with_output_to_variable sdc_messages {
  read_sdc $::env(CHECK_SDC)
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fault "constraint: $line"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, loops
# ----------------------------------------------------------------------------

with_output_to_variable setup_messages {
  check_setup -verbose
}
foreach line [split [string trim $setup_messages] "\n"] {
  if {$line ne ""} {
    fault "timing setup: $line"
  }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  fault "placement: $message"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault "no macro in the design"
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    fault "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fault "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  set box [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set other [$second getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  fault "no supply net"
}

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_pins] <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fault "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}

foreach net $supply_nets {
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fault "grid [$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "place check: [llength $macros] macros, [llength $supply_nets] supply nets, $faults faults"
if {$faults > 0} {
  exit 1
}
