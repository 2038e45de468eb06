# Spare cell clusters for fixes in metal alone, on a placed or routed level:
#   place_spare_clusters PREFIX REGIONS PITCH MIX REACH
# REGIONS is a list of boxes {x0 y0 x1 y1}, PITCH the widest spacing of
# clusters and REACH the farthest a standard cell may lie from one (Manhattan),
# all in um. MIX lists each cluster's cells as MASTER COUNT pairs.

# Tie cells
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_macro_clearance 3.0
set spare_search_rows 60

# Free spans of each row, as flat lists of x0 x1 in dbu, keyed by the row's
# y. A span holds no cell, keeps the clearance from macros, and lies under no
# signal wire on M1 or M2 (nor a via from M1): a spare there shorts nothing
# and leaves room for its tie net. Cells and wires are widened by a site on
# each side, so that no spare abuts a cell or a wire's end.
proc spare_free_spans {} {
  global spare_macro_clearance
  set block [ord::get_db_block]
  set rows [$block getRows]
  set height [[[lindex $rows 0] getSite] getHeight]
  set pad [[[lindex $rows 0] getSite] getWidth]
  set clearance [dbu $spare_macro_clearance]

  set spans [dict create]
  set blocked [dict create]
  foreach row $rows {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [$box xMin] [$box xMax]
    dict set blocked [$box yMin] {}
  }
  set row_ys [lsort -integer [dict keys $spans]]
  set base [lindex $row_ys 0]

  # Blocking boxes: cells, macros with their clearance, and wires
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set margin_x [expr {[[$inst getMaster] isBlock] ? $clearance : $pad}]
    set margin_y [expr {[[$inst getMaster] isBlock] ? $clearance : 0}]
    lappend boxes [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {M1 M2}} {
          lappend boxes [expr {[$shape xMin] - $pad}] [$shape yMin] [expr {[$shape xMax] + $pad}] [$shape yMax]
        }
      }
    }
  }

  # Each box blocks its span in every row that it overlaps
  foreach {x0 y0 x1 y1} $boxes {
    set first [expr {max(0, ($y0 - $base) / $height)}]
    set last [expr {($y1 - 1 - $base) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$base + $index * $height}]
      if {[dict exists $blocked $y]} {
        dict lappend blocked $y [list $x0 $x1]
      }
    }
  }

  # Free spans: each row less its blocked spans
  set free [dict create]
  foreach y $row_ys {
    set merged {}
    foreach interval [lsort -integer -index 0 [dict get $blocked $y]] {
      lassign $interval x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end]} {
        lset merged end [expr {max([lindex $merged end], $x1)}]
      } else {
        lappend merged $x0 $x1
      }
    }
    set result {}
    foreach {row_x0 row_x1} [dict get $spans $y] {
      set start $row_x0
      foreach {x0 x1} $merged {
        if {$x1 <= $start || $x0 >= $row_x1} continue
        if {$x0 > $start} {
          lappend result $start $x0
        }
        set start [expr {max($start, $x1)}]
      }
      if {$start < $row_x1} {
        lappend result $start $row_x1
      }
    }
    dict set free $y $result
  }
  return $free
}

# Places an instance in the free span nearest a point (dbu), one site clear of
# its neighbours on each side, and takes the span that it uses
proc place_in_free_span {inst free_name target_x target_y} {
  global spare_search_rows
  upvar $free_name free
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set height [[$row getSite] getHeight]
  set pad [[$row getSite] getWidth]
  set grid_x [lindex [$row getOrigin] 0]
  set width [[$inst getMaster] getWidth]

  set best {}
  set row_ys [lsort -integer [dict keys $free]]
  set nearest [lsearch -sorted -integer -bisect $row_ys [expr {$target_y - $height / 2}]]
  for {set step 0} {$step <= 2 * $spare_search_rows} {incr step} {
    set index [expr {$nearest + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$index < 0 || $index >= [llength $row_ys]} continue
    set y [lindex $row_ys $index]
    set dy [expr {abs($y + $height / 2 - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach {x0 x1} [dict get $free $y] {
      set low [expr {$grid_x + int(ceil(double($x0 + $pad - $grid_x) / $pad)) * $pad}]
      set high [expr {$grid_x + int(floor(double($x1 - $pad - $width - $grid_x) / $pad)) * $pad}]
      if {$high < $low} continue
      set x [expr {$grid_x + round(double($target_x - $width / 2 - $grid_x) / $pad) * $pad}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free span for [$inst getName] within $spare_search_rows rows"
  }

  lassign $best -> x y
  set spans {}
  foreach {x0 x1} [dict get $free $y] {
    if {$x >= $x0 && $x + $width <= $x1} {
      lappend spans $x0 $x [expr {$x + $width}] $x1
    } else {
      lappend spans $x0 $x1
    }
  }
  dict set free $y $spans
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x < [$box xMax]} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_spare_clusters {prefix regions pitch mix reach} {
  global spare_tie_low spare_tie_high spare_tie_fanout spare_macro_clearance
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Macro keep-outs
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[microns [$box xMin]] - $spare_macro_clearance}] \
        [expr {[microns [$box yMin]] - $spare_macro_clearance}] \
        [expr {[microns [$box xMax]] + $spare_macro_clearance}] \
        [expr {[microns [$box yMax]] + $spare_macro_clearance}]]
    }
  }

  # Cluster points: an even grid over each region, no coarser than the pitch.
  # A point on a macro goes to the nearest side of its keep-out that lies in
  # the region, and again for a neighbour that this side falls on.
  set points {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        for {set pass 0} {$pass < 4} {incr pass} {
          set inside 0
          foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$x <= $kx0 || $x >= $kx1 || $y <= $ky0 || $y >= $ky1} continue
            set inside 1
            set best {}
            foreach {side_x side_y} [list $kx0 $y $kx1 $y $x $ky0 $x $ky1] {
              if {$side_x < $x0 || $side_x > $x1 || $side_y < $y0 || $side_y > $y1} continue
              set distance [expr {abs($side_x - $x) + abs($side_y - $y)}]
              if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $side_x $side_y]
              }
            }
            if {$best eq ""} {
              error "spares: the point ($x, $y) lies on a macro with no side in its region"
            }
            lassign $best -> x y
          }
          if {!$inside} break
        }
        lappend points [list $x $y]
      }
    }
  }

  set free [spare_free_spans]
  set old_cells [$block getInsts]

  # Clusters. The widest cells take the places nearest the point.
  set low_master [$db findMaster $spare_tie_low]
  set high_master [$db findMaster $spare_tie_high]
  set clusters [dict create]
  set spare_count 0
  set tie_count 0
  set tie_nets {}
  set index 0
  foreach point $points {
    set cluster [format "%s_%02d" $prefix [incr index]]
    lassign $point x y
    set cells {}
    foreach {master_name count} $mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set kind [string tolower [lindex [split $master_name _] 0]]
      for {set n 1} {$n <= $count} {incr n} {
        lappend cells [odb::dbInst_create $block $master ${cluster}_${kind}_$n]
        incr spare_count
      }
    }
    foreach entry [lsort -integer -decreasing -index 0 [lmap inst $cells {list [[$inst getMaster] getWidth] $inst}]] {
      place_in_free_span [lindex $entry 1] free [dbu $x] [dbu $y]
    }

    # Every input on a tie-low cell of its own cluster, the inputs taken in
    # rows from the bottom, so that each tie net stays short
    set inputs {}
    foreach inst $cells {
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [list [$box yMin] [$box xMin] $iterm]
        }
      }
    }
    set inputs [lsort -integer -index 0 [lsort -integer -index 1 $inputs]]
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set group [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]]
      set tie [odb::dbInst_create $block $low_master ${cluster}_tielo_[incr tie_index]]
      set net [odb::dbNet_create $block ${cluster}_tie_$tie_index]
      $net setSigType SIGNAL
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        [lindex $entry 2] connect $net
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 0]
      }
      place_in_free_span $tie free [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      lappend cells $tie
      lappend tie_nets $net
      incr tie_count
    }

    # A tie-high cell, its output open, for a fix that needs a constant one
    set tie [odb::dbInst_create $block $high_master ${cluster}_tiehi_1]
    place_in_free_span $tie free [dbu $x] [dbu $y]
    lappend cells $tie
    incr tie_count
    dict set clusters $cluster $cells
  }

  # The legalizer must leave every cell where it is: the old ones are locked,
  # and the spares stand on free sites already
  set locked {}
  foreach inst $old_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Supplies first, since global_connect skips cells that are dont_touch
  global_connect
  dict for {cluster cells} $clusters {
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # Reach: from each standard cell to the nearest cluster's bounding box
  set boxes {}
  dict for {cluster cells} $clusters {
    set box [[lindex $cells 0] getBBox]
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    foreach inst $cells {
      set box [$inst getBBox]
      set bx0 [expr {min($bx0, [$box xMin])}]
      set by0 [expr {min($by0, [$box yMin])}]
      set bx1 [expr {max($bx1, [$box xMax])}]
      set by1 [expr {max($by1, [$box yMax])}]
    }
    lappend boxes [list $cluster [microns $bx0] [microns $by0] [microns $bx1] [microns $by1]]
    puts [format "spares: %s at (%.1f, %.1f) to (%.1f, %.1f), %d cells" $cluster \
      [microns $bx0] [microns $by0] [microns $bx1] [microns $by1] [llength $cells]]
  }
  set standard_cells 0
  set worst 0.0
  set worst_cell ""
  foreach inst $old_cells {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || ![string match CORE* [$master getType]]} continue
    incr standard_cells
    set box [$inst getBBox]
    set x [expr {[microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    set y [expr {[microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    set nearest 1e9
    foreach cluster_box $boxes {
      lassign $cluster_box -> bx0 by0 bx1 by1
      set distance [expr {max(0.0, $bx0 - $x, $x - $bx1) + max(0.0, $by0 - $y, $y - $by1)}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }

  puts [format "spares: %d clusters, %d spare cells (%.2f%% of %d standard cells), %d tie cells, %d tie nets" \
    [dict size $clusters] $spare_count [expr {100.0 * $spare_count / $standard_cells}] $standard_cells \
    $tie_count [llength $tie_nets]]
  puts [format "spares: farthest cell %s, %.1f um from a cluster (at most %.1f)" $worst_cell $worst $reach]
  if {$worst > $reach} {
    error [format "spares: %s lies %.1f um from the nearest cluster, over %.1f um" $worst_cell $worst $reach]
  }
  return $clusters
}
