# Spare-cell islands from the spare plan, placed FIRM after global placement

set spare_db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Plan
set spare_cells {}
# The base's plan is flow/spare_plan.txt; a grade names its own in SPARE_PLAN.
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
  set plan_path $::env(SPARE_PLAN)
} else {
  set plan_path [file join [file dirname [info script]] spare_plan.txt]
}
set plan_file [open $plan_path]
foreach line [split [read $plan_file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "cell"} {
    lappend spare_cells [lindex $line 1] [lindex $line 2]
  } else {
    set spare_plan([lindex $line 0]) [lindex $line 1]
  }
}
close $plan_file
foreach key {origin_x origin_y pitch_x pitch_y shift_x island_width island_rows} {
  if {![info exists spare_plan($key)]} {
    error "spare plan: no $key"
  }
}

proc to_dbu {value} {
  global spare_dbu
  return [expr {round($value * $spare_dbu)}]
}

# Row pieces by height
# The floorplan cuts rows at every RAM halo, so a place that lies on rows
# lies outside the halos, the notch and the core margin.
set row_height 0
set site_width 0
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set core_x0 [lindex [lsort -integer [lmap row [$spare_block getRows] {[$row getBBox] xMin}]] 0]
set core_y0 [lindex [lsort -integer [array names row_pieces]] 0]

proc row_covers {y x0 x1} {
  global row_pieces
  if {![info exists row_pieces($y)]} {
    return 0
  }
  foreach piece $row_pieces($y) {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
      return 1
    }
  }
  return 0
}

proc row_orient {y x} {
  global row_pieces
  foreach piece $row_pieces($y) {
    if {[lindex $piece 0] <= $x && $x < [lindex $piece 1]} {
      return [lindex $piece 2]
    }
  }
  error "no row at [expr {$x}], $y"
}

# Edge keep
# A plan may keep islands a distance (edge_keep, um) from every edge of the
# die, notch edges too, since the abstract keeps the drawn shapes of a band
# along the edges and a metal-only fix there would change it. The island's
# box grown by that distance must then lie inside the outline: its corners
# inside, and no corner of the outline inside it.
set die_polygon [lmap point [[$spare_block getDieAreaPolygon] getPoints] {lassign $point x y; list $x $y}]

proc inside_die {x y} {
  global die_polygon
  set inside 0
  set count [llength $die_polygon]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die_polygon $i] ax ay
    lassign [lindex $die_polygon [expr {($i + 1) % $count}]] bx by
    if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} {
      return 1
    }
    if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
      return 1
    }
    if {($ay > $y) != ($by > $y) && $x < $ax + double($y - $ay) * ($bx - $ax) / ($by - $ay)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc clear_of_edges {x0 y0 x1 y1} {
  global spare_plan die_polygon
  if {![info exists spare_plan(edge_keep)]} {
    return 1
  }
  set keep [to_dbu $spare_plan(edge_keep)]
  set x0 [expr {$x0 - $keep}]
  set y0 [expr {$y0 - $keep}]
  set x1 [expr {$x1 + $keep}]
  set y1 [expr {$y1 + $keep}]
  foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
    if {![inside_die {*}$corner]} {
      return 0
    }
  }
  foreach point $die_polygon {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc island_fits {x0 y0} {
  global spare_plan row_height
  set x1 [expr {$x0 + [to_dbu $spare_plan(island_width)]}]
  if {![clear_of_edges $x0 $y0 $x1 [expr {$y0 + $spare_plan(island_rows) * $row_height}]]} {
    return 0
  }
  for {set row 0} {$row < $spare_plan(island_rows)} {incr row} {
    if {![row_covers [expr {$y0 + $row * $row_height}] $x0 $x1]} {
      return 0
    }
  }
  return 1
}

# Fixed cells (taps) inside the rows, by row
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend row_blocked($y) [list [$box xMin] [$box xMax]]
  }
}

# Island places
# Each centre is snapped down to the site and row grid. A centre whose
# island does not fit is moved along its row, nearest place first.
set width [to_dbu $spare_plan(island_width)]
set height [expr {$spare_plan(island_rows) * $row_height}]
set die [$spare_block getDieArea]
set islands {}
set dropped 0
set moved 0
for {set j 0} {1} {incr j} {
  set centre_y [to_dbu [expr {$spare_plan(origin_y) + $j * $spare_plan(pitch_y)}]]
  set y0 [expr {$core_y0 + (($centre_y - $height / 2 - $core_y0) / $row_height) * $row_height}]
  if {$y0 + $height > [$die yMax]} {
    break
  }
  set offset [expr {$j % 2 ? $spare_plan(pitch_x) / 2.0 : 0.0}]
  for {set i 0} {1} {incr i} {
    set centre_x [to_dbu [expr {$spare_plan(origin_x) + $offset + $i * $spare_plan(pitch_x)}]]
    if {$centre_x > [$die xMax]} {
      break
    }
    set x0 [expr {$core_x0 + (($centre_x - $width / 2 - $core_x0) / $site_width) * $site_width}]
    set limit [to_dbu $spare_plan(shift_x)]
    set found ""
    for {set step 0} {$step * $site_width <= $limit} {incr step} {
      foreach candidate [list [expr {$x0 - $step * $site_width}] [expr {$x0 + $step * $site_width}]] {
        if {$found eq "" && [island_fits $candidate $y0]} {
          set found $candidate
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      incr dropped
      continue
    }
    if {$found != $x0} {
      incr moved
    }
    lappend islands [list $found $y0]
  }
}
puts "Spare islands: [llength $islands] placed, $moved moved along their row, $dropped dropped"

# Gap fill
# Near the edge keep, the RAMs and the notch the grid leaves gaps. A plan
# with fill_reach (um) adds islands until every place on the rows, sampled
# every eight rows and every 2.16 um along them, lies within that distance
# (Manhattan) of an island's centre. The farthest place comes first, and
# the new island goes where it covers the most places still beyond the
# reach, among the legal places that overlap no other island.
# A place with no legal island near it is reported and left.
proc island_centre {island} {
  global width height
  lassign $island x0 y0
  return [list [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]]
}

proc island_clear {x0 y0} {
  global islands width height
  foreach island $islands {
    lassign $island ox oy
    if {$x0 < $ox + $width && $ox < $x0 + $width && $y0 < $oy + $height && $oy < $y0 + $height} {
      return 0
    }
  }
  return 1
}

if {[info exists spare_plan(fill_reach)]} {
  set fill_limit [to_dbu $spare_plan(fill_reach)]
  set step_x [to_dbu 2.16]
  set samples {}
  set distances {}
  set row_index 0
  foreach y [lsort -integer [array names row_pieces]] {
    if {$row_index % 8 == 0} {
      foreach piece $row_pieces($y) {
        for {set x [lindex $piece 0]} {$x <= [lindex $piece 1]} {incr x $step_x} {
          lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
      }
    }
    incr row_index
  }
  foreach sample $samples {
    lassign $sample sx sy
    set nearest inf
    foreach island $islands {
      lassign [island_centre $island] cx cy
      set nearest [expr {min($nearest, abs($sx - $cx) + abs($sy - $cy))}]
    }
    lappend distances $nearest
  }
  set filled 0
  set unfilled 0
  while {1} {
    set far_index -1
    set far_distance $fill_limit
    for {set k 0} {$k < [llength $distances]} {incr k} {
      if {[lindex $distances $k] > $far_distance} {
        set far_distance [lindex $distances $k]
        set far_index $k
      }
    }
    if {$far_index < 0} {
      break
    }
    lassign [lindex $samples $far_index] sx sy
    # Legal places that bring the sample within the fill reach, in steps of
    # two rows and four sites; the one that covers the most places still
    # beyond the reach is taken, the nearest of those first
    set uncovered {}
    for {set k 0} {$k < [llength $distances]} {incr k} {
      if {[lindex $distances $k] > $fill_limit} {
        lappend uncovered [lindex $samples $k]
      }
    }
    set x_base [expr {$core_x0 + (($sx - $width / 2 - $core_x0) / $site_width) * $site_width}]
    set y_base [expr {$core_y0 + (($sy - $height / 2 - $core_y0) / $row_height) * $row_height}]
    set found ""
    set best_count 0
    set best_cost inf
    set row_steps [expr {$fill_limit / $row_height}]
    set site_steps [expr {$fill_limit / $site_width}]
    for {set dy [expr {-$row_steps}]} {$dy <= $row_steps} {incr dy 4} {
      set y0 [expr {$y_base + $dy * $row_height}]
      for {set dx [expr {-$site_steps}]} {$dx <= $site_steps} {incr dx 8} {
        set x0 [expr {$x_base + $dx * $site_width}]
        set cost [expr {abs($dx * $site_width) + abs($dy * $row_height)}]
        if {$cost > $fill_limit || ![island_fits $x0 $y0] || ![island_clear $x0 $y0]} {
          continue
        }
        lassign [island_centre [list $x0 $y0]] cx cy
        set count 0
        foreach place $uncovered {
          lassign $place px py
          if {abs($px - $cx) + abs($py - $cy) <= $fill_limit} {
            incr count
          }
        }
        if {$count > $best_count || ($count == $best_count && $cost < $best_cost)} {
          set found [list $x0 $y0]
          set best_count $count
          set best_cost $cost
        }
      }
    }
    if {$found eq ""} {
      puts [format "Spare gap fill: no island fits near %.2f %.2f (%.1f um from the nearest)" \
        [expr {$sx / double($spare_dbu)}] [expr {$sy / double($spare_dbu)}] [expr {$far_distance / double($spare_dbu)}]]
      lset distances $far_index 0
      incr unfilled
      continue
    }
    lappend islands $found
    incr filled
    lassign [island_centre $found] cx cy
    for {set k 0} {$k < [llength $samples]} {incr k} {
      lassign [lindex $samples $k] px py
      set d [expr {abs($px - $cx) + abs($py - $cy)}]
      if {$d < [lindex $distances $k]} {
        lset distances $k $d
      }
    }
  }
  puts "Spare gap fill: $filled islands added, $unfilled places left beyond [format %.1f $spare_plan(fill_reach)] um"
}
set spare_islands $islands

# Channel reserves
# A fixed cell under a placement blockage fails the placement check, so
# each channel's partial blockage is cut into pieces above and below the
# islands that fall in it, with the same density. The cut waits until the
# cells are legal: global placement crowded the channels when it saw the
# pieces, and legalisation then moved read-data flops up to 86 um.
proc cut_channel_reserves {} {
  global spare_block spare_islands width height
  foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    set cuts {}
    foreach island $spare_islands {
      lassign $island x0 y0
      if {$x0 < [$box xMax] && $x0 + $width > [$box xMin] && $y0 < [$box yMax] && $y0 + $height > [$box yMin]} {
        lappend cuts [list $y0 [expr {$y0 + $height}]]
      }
    }
    if {$cuts eq ""} {
      continue
    }
    set density [$blockage getMaxDensity]
    set bottom [$box yMin]
    set pieces {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lappend pieces [list $bottom [lindex $cut 0]]
      set bottom [lindex $cut 1]
    }
    lappend pieces [list $bottom [$box yMax]]
    set x_min [$box xMin]
    set x_max [$box xMax]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece y_low y_high
      if {$y_high > $y_low} {
        set reserve [odb::dbBlockage_create $spare_block $x_min $y_low $x_max $y_high]
        $reserve setMaxDensity $density
      }
    }
  }
}

# Clock for the spare flops
# Spare flops join the functional clock at its port, so that the tree
# builder gives them leaves like any register and a metal-only fix needs
# no new clock wiring. They are left without dont_touch, which the tree
# builder refuses on a sink.
set spare_clock [[$spare_block findBTerm core_clk] getNet]

# Islands
# Cells fill the island's rows from the left, past any tap. Every input
# goes to the island's TIELO net and every output stays open.
set island_index 0
set spare_count 0
foreach island $islands {
  lassign $island x0 y0
  set prefix [format "spare_%02d" $island_index]
  set row 0
  set x $x0
  set placed {}
  foreach {master_name count} $spare_cells {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare plan: no master $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set cell_width [$master getWidth]
      while 1 {
        set y [expr {$y0 + $row * $row_height}]
        set clash 0
        if {[info exists row_blocked($y)]} {
          foreach span $row_blocked($y) {
            if {$x < [lindex $span 1] && $x + $cell_width > [lindex $span 0]} {
              set x [lindex $span 1]
              set clash 1
            }
          }
        }
        if {$clash} {
          continue
        }
        if {$x + $cell_width <= $x0 + $width} {
          break
        }
        incr row
        set x $x0
        if {$row >= $spare_plan(island_rows)} {
          error "spare island $prefix at [expr {$x0 / double($spare_dbu)}] [expr {$y0 / double($spare_dbu)}]: cells do not fit"
        }
      }
      set base [string tolower [regsub {_ASAP7_75t_.*$} $master_name ""]]
      set vt [string tolower [regsub {^.*_ASAP7_75t_} $master_name ""]]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_${base}_${vt}_$k]
      $inst setOrient [row_orient $y $x]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      lappend row_blocked($y) [list $x [expr {$x + $cell_width}]]
      set x [expr {$x + $cell_width}]
      incr spare_count
    }
  }

  # Ties and clock
  set tie_low ""
  foreach inst $placed {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie_low [odb::dbNet_create $spare_block ${prefix}_tielo]
      [$inst findITerm L] connect $tie_low
    }
  }
  foreach inst $placed {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $spare_clock
        } else {
          $iterm connect $tie_low
        }
      }
    }
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_low setDoNotTouch 1
  incr island_index
}
puts "Spare cells: $spare_count in $island_index islands"
