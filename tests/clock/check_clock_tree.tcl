# ----------------------------------------------------------------------------
# check_clock_tree.tcl : core clock insertion delay and skew at SS
# ----------------------------------------------------------------------------

set clock_port      clk
set insertion_limit 350.0
set insertion_aim   300.0
set skew_limit      80.0
set skew_aim        50.0

set failures 0

proc fail {message} {
  puts "clock check: FAIL: $message"
  incr ::failures
}

proc report {message} {
  puts "clock check: $message"
}

proc stop {message} {
  fail $message
  puts "clock check: 0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CHECK_DEF CHECK_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach {name variable} {CHECK_INSERTION_LIMIT insertion_limit CHECK_SKEW_LIMIT skew_limit} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)]} {
      stop "$name is not a number: $::env($name)"
    }
    set $variable $::env($name)
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}

set inputs [list $::env(CHECK_DEF) $::env(CHECK_SDC) $platform/rcx_patterns.rules]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
                    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
foreach memory $memories {
  lappend lef_files $platform/lef/$memory.lef
  lappend lib_files $platform/lib/NLDM/$memory.lib
}
if {[llength $lib_files] != 13} {
  stop "expected 10 slow-corner cell libraries and 3 memory views, found [llength $lib_files] files"
}
foreach path [concat $inputs $lef_files $lib_files] {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
}

# ----------------------------------------------------------------------------
# Routed design at the slow corner
# ----------------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $lib_files {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(CHECK_DEF)"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$::env(CHECK_DEF) has no routed wires"
}

# Port budgets in the SDC follow the built tree. The derates are taken off
# again, so that the figures are the tree's own at SS and not an OCV bound.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# The extraction goes to the timer through a SPEF file of its own.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
close [file tempfile spef_file clock_check.spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

# Flip-flops and memories clocked from the clk pin, with their rising
# arrival. It counts from the edge at the pin and includes the SDC's driving
# cell there. A clock gate drives the tree and is no sink.
set arrivals [dict create]
set unclocked {}
foreach pin [get_pins -hierarchical */*] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[get_full_name [lindex $clocks 0]] ne $clock_port} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set arrivals [get_full_name $pin] [list [sta::time_sta_ui [$path arrival]] $cell]
}

if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no clock, first [lrange $unclocked 0 4]"
}
if {![dict size $arrivals]} {
  stop "no register is clocked from $clock_port"
}

set macro_count 0
set flop_count  0
dict for {pin entry} $arrivals {
  if {[lindex $entry 1] in $memories} {
    incr macro_count
  } else {
    incr flop_count
  }
}
if {$macro_count != 9} {
  fail "$macro_count memories are clocked from $clock_port, expected 9"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# The tree is walked from the pin through buffers, inverters and clock
# gates. Under ten cells, or over 64 loads on the pin, is taken as no tree.
set root_net [[$block findBTerm $clock_port] getNet]
if {$root_net eq "NULL"} {
  stop "the $clock_port pin has no net"
}
set root_fanout [llength [$root_net getITerms]]
set driver_count 0
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$instance getMaster] getName]]} {
      continue
    }
    incr driver_count
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set ranked [lsort -real -index 1 [lmap {pin entry} $arrivals {list $pin [lindex $entry 0]}]]
lassign [lindex $ranked 0]   earliest_pin earliest
lassign [lindex $ranked end] latest_pin   latest
set skew [expr {$latest - $earliest}]

set macro_times [lmap {pin entry} $arrivals {
  if {[lindex $entry 1] ni $memories} continue
  lindex $entry 0
}]

report "sinks: $flop_count flip-flops, $macro_count memories; tree: $driver_count cells, $root_fanout loads on the pin"
report [format "insertion: %.1f ps (%s), aim %.0f, limit %.0f" $latest $latest_pin $insertion_aim $insertion_limit]
report [format "earliest:  %.1f ps (%s)" $earliest $earliest_pin]
report [format "skew:      %.1f ps, aim %.0f, limit %.0f" $skew $skew_aim $skew_limit]
if {[llength $macro_times]} {
  report [format "memories:  %.1f to %.1f ps" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
}

if {$driver_count < 10 || $root_fanout > 64} {
  fail "no clock tree: $driver_count cells in it and $root_fanout loads on the $clock_port pin"
}
if {$latest > $insertion_limit} {
  fail [format "insertion delay %.1f ps is over the limit of %.1f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps is over the limit of %.1f ps" $skew $skew_limit]
}
if {!$failures && ($latest > $insertion_aim || $skew > $skew_aim)} {
  report "note: over the aim, within the limit"
}

if {$failures} {
  puts "clock check: $failures failed"
  exit 1
}
puts "clock check: passed"
exit 0
