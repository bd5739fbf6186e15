# ----------------------------------------------------------------------------
# check_vt.tcl : SLVT share and utilisation of the layout
# ----------------------------------------------------------------------------

set slvt_limit 32.0

set failures 0

proc fail {message} {
  puts "vt check: FAIL: $message"
  incr ::failures
}

proc report {message} {
  puts "vt check: $message"
}

proc stop {message} {
  fail $message
  puts "vt check: 0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_DEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {[info exists ::env(CHECK_SLVT_LIMIT)] && $::env(CHECK_SLVT_LIMIT) ne ""} {
  if {![string is double -strict $::env(CHECK_SLVT_LIMIT)]} {
    stop "CHECK_SLVT_LIMIT is not a number: $::env(CHECK_SLVT_LIMIT)"
  }
  set slvt_limit $::env(CHECK_SLVT_LIMIT)
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef \
                    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $lef_dir/fakeram7_128x64.lef \
                    $lef_dir/fakeram_256x64.lef \
                    $lef_dir/fakeram7_256x32.lef]
foreach path [concat [list $::env(CHECK_DEF)] $lef_files] {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(CHECK_DEF)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

# Fill, decap and tap cells carry no logic and are not counted as cells.
# They still take area in the utilisation, as the memories do.
set counts    [dict create L 0 SL 0 R 0 other 0]
set cell_area 0.0
set fixed_area 0.0
set unplaced  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    if {![regexp {^(FILLER|DECAP)} $name]} {
      set fixed_area [expr {$fixed_area + $area}]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}

set cells 0
dict for {vt count} $counts {
  incr cells $count
}
if {$cells == 0} {
  stop "no standard cells in $::env(CHECK_DEF)"
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]
set slvt_share  [expr {100.0 * [dict get $counts SL] / $cells}]

report [format "cells: %d (LVT %d, SLVT %d, RVT %d, other %d)" $cells \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts other]]
report [format "SLVT share: %.1f%%, limit %.1f%%" $slvt_share $slvt_limit]
report [format "cell area: %.1f um2, with taps and memories %.1f um2, core %.1f um2" \
    $cell_area [expr {$cell_area + $fixed_area}] $core_area]
report [format "utilisation: %.1f%%" $utilisation]

if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% is over the limit of %.1f%%" $slvt_share $slvt_limit]
}
if {[dict get $counts other]} {
  fail "[dict get $counts other] cells are of no known threshold voltage"
}
if {$utilisation > 100.0} {
  fail [format "utilisation %.1f%% is over the core" $utilisation]
}

if {$failures} {
  puts "vt check: $failures failed"
  exit 1
}
puts "vt check: passed"
exit 0
