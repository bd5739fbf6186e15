# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Cluster contents
# ============================================================================

# Twelve cells a cluster: the gates that metal fixes usually need and one
# scan flop. Gate inputs and the flop's data, scan input and scan enable sit
# on two tie-low cells; the flop's clock is on the core clock, so that a fix
# that uses it leaves the tree alone.
set cluster_count 38
set cluster_cells {
  inv   INVx2_ASAP7_75t_L    2
  buf   BUFx4_ASAP7_75t_L    1
  nand  NAND2x1_ASAP7_75t_L  2
  nor   NOR2x1_ASAP7_75t_L   2
  aoi   AOI21x1_ASAP7_75t_L  1
  oai   OAI21x1_ASAP7_75t_L  1
  xor   XOR2x1_ASAP7_75t_L   1
  ao    AO22x1_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L   1
}
set tie_master_name TIELOx1_ASAP7_75t_L
set ties_per_cluster 2

# ============================================================================
# Spread in proportion to the logic
# ============================================================================

# The core is cut into tiles of about 24 um. Each tile gets its share of the
# clusters by its count of logic cells (largest remainder), and a tile with
# several clusters is cut across its longer side into equal counts.
set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set core_x1   [$core xMax]
set core_y1   [$core yMax]
set tile_columns 5
set tile_rows    7
set tile_width  [expr {double($core_x1 - $core_x0) / $tile_columns}]
set tile_height [expr {double($core_y1 - $core_y0) / $tile_rows}]

set tiles [dict create]
set logic_total 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  set box [$instance getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($tile_columns - 1, int(($x - $core_x0) / $tile_width))}]
  set row    [expr {min($tile_rows - 1, int(($y - $core_y0) / $tile_height))}]
  dict lappend tiles "$column $row" [list $x $y]
  incr logic_total
}

set shares {}
set given 0
dict for {tile points} $tiles {
  set exact [expr {double($cluster_count) * [llength $points] / $logic_total}]
  set whole [expr {int($exact)}]
  lappend shares [list $tile $whole [expr {$exact - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set position 0} {$given < $cluster_count} {incr position} {
  lset shares $position 1 [expr {[lindex $shares $position 1] + 1}]
  incr given
}

set sites {}
foreach share [lsort -index 0 $shares] {
  lassign $share tile count
  if {$count == 0} {
    continue
  }
  set axis [expr {$tile_width >= $tile_height ? 0 : 1}]
  set points [lsort -integer -index $axis [dict get $tiles $tile]]
  set size [llength $points]
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $points [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    set sum_x 0
    set sum_y 0
    foreach point $slice {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend sites [list [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]]
  }
}

# ============================================================================
# Cells
# ============================================================================

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no $name in the libraries"
  }
  return $master
}

set tie_master [spare_master $tie_master_name]
set clock_net  [[$block findBTerm clk] getNet]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

set spare_count 0
set tie_count   0
for {set cluster 0} {$cluster < [llength $sites]} {incr cluster} {
  lassign [lindex $sites $cluster] centre_x centre_y
  set prefix [format "spare_%02d" $cluster]

  # Tie nets
  set tie_nets {}
  for {set tie 0} {$tie < $ties_per_cluster} {incr tie} {
    set instance [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
    set net [odb::dbNet_create $block ${prefix}_tie_net_$tie]
    foreach iterm [$instance getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $instance setLocation $centre_x [expr {$centre_y + $tie * $row_height}]
    $instance setPlacementStatus PLACED
    $instance setDoNotTouch 1
    lappend tie_nets $net
    incr tie_count
  }

  # Spare cells, two rows around the centre
  set slot 0
  set input_count 0
  foreach {kind master_name copies} $cluster_cells {
    set master [spare_master $master_name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set instance [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
      foreach iterm [$instance getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$input_count % $ties_per_cluster}]]
        incr input_count
      }
      set offset_x [expr {(($slot / 2) - 3) * 4 * $site_width}]
      set offset_y [expr {(($slot % 2) * 2 - 1) * $row_height}]
      $instance setLocation [expr {$centre_x + $offset_x}] [expr {$centre_y + $offset_y}]
      $instance setPlacementStatus PLACED
      if {$kind ne "flop"} {
        $instance setDoNotTouch 1
      }
      incr slot
      incr spare_count
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

global_connect

puts "spares: $spare_count spare cells and $tie_count tie cells in [llength $sites] clusters over $logic_total logic cells"
puts [format "spares: mean cluster pitch %.1f um" [expr {sqrt(double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / [llength $sites]) / [$block getDbUnitsPerMicron]}]]
