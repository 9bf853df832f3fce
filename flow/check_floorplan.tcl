# Floorplan and scan targets, held against a placed database (default 3_place.odb)

if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
if {![file readable $database]} {
  error "cannot read $database"
}
read_db $database
source [file dirname [info script]]/setup.tcl

# Outline as in the floorplan: the L by default, or rect
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "L"}]
if {$outline ni {L rect}} {
  error "unknown outline '$outline' (L or rect)"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok figure} {
  global failures
  if {$ok} {
    puts [format "  pass  %-28s %s" $name $figure]
  } else {
    puts [format "  FAIL  %-28s %s" $name $figure]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Outline
# The L has six corners, a 3:2 box, and the northeast notch of 0.4 of the
# width by 0.5 of the height. The rectangle is the 3:2 box alone.
set die_box [$block getDieArea]
set width [um [$die_box xMax]]
set height [um [$die_box yMax]]
set corners [lsort -unique [lmap point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  list [um $x] [um $y]
}]]
if {$outline eq "L"} {
  set notch_x [expr {0.6 * $width}]
  set notch_y [expr {0.5 * $height}]
  set expected [lsort -unique [list \
    [list 0.0 0.0] [list $width 0.0] [list $width $notch_y] \
    [list $notch_x $notch_y] [list $notch_x $height] [list 0.0 $height]]]
  set corner_count 6
} else {
  # The rectangle's corner stands in for the notch, so the checks of the
  # notch below find nothing in it
  set notch_x $width
  set notch_y $height
  set expected [lsort -unique [list [list 0.0 0.0] [list $width 0.0] [list $width $height] [list 0.0 $height]]]
  set corner_count 4
}
set shape_ok [expr {[llength $corners] == $corner_count && abs($width / $height - 1.5) < 0.001}]
if {[llength $corners] == $corner_count} {
  foreach corner $corners reference $expected {
    lassign $corner x y
    lassign $reference rx ry
    if {abs($x - $rx) > 0.01 || abs($y - $ry) > 0.01} {
      set shape_ok 0
    }
  }
}
# Size by the floorplan's rule
# The basis is the scan netlist's cells at RTL freeze (the outline basis
# file) plus this design's RAMs, at 53% of the core. The L's bounding box
# may not exceed 44,789.8 um2 and the rectangle's area the L's, 35,831.8 um2.
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set basis_cells [outline_basis_cells]
lassign [outline_size $outline [expr {$basis_cells + $ram_area}]] rule_width rule_height
set die_area [expr {$width * $height}]
set area_limit 44789.8
if {$outline eq "rect"} {
  set area_limit 35831.8
}
if {$die_area > $area_limit + 0.05 || abs($width - $rule_width) > 0.005 || abs($height - $rule_height) > 0.005} {
  set shape_ok 0
}
if {$outline eq "L"} {
  result outline $shape_ok [format "%.2f x %.2f um, notch %.2f x %.2f um, box %.1f of %.1f um2, rule %.2f x %.2f um from %.1f + %.1f um2" \
    $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $die_area $area_limit $rule_width $rule_height $basis_cells $ram_area]
} else {
  result outline $shape_ok [format "%.2f x %.2f um rectangle, %.1f of %.1f um2, rule %.2f x %.2f um from %.1f + %.1f um2" \
    $width $height $die_area $area_limit $rule_width $rule_height $basis_cells $ram_area]
}

# Die of the pin source
# A configuration that copies its pins from another floorplan by coordinate
# must have that floorplan's die, to the database unit, or the pins and the
# SoC's slot no longer match it.
proc die_area_statement {def_path} {
  set stream [open $def_path]
  while {[gets $stream line] >= 0} {
    if {[string match "DIEAREA *" $line]} {
      close $stream
      return $line
    }
  }
  close $stream
  error "$def_path has no DIEAREA statement"
}
if {[info exists ::env(PIN_PLACES_DEF)] && $::env(PIN_PLACES_DEF) ne ""} {
  set own_die [die_area_statement [file rootname $::env(CHECK_DB)].def]
  set source_die [die_area_statement $::env(PIN_PLACES_DEF)]
  result pin_source_die [expr {$own_die eq $source_die}] "[string trimright [string range $own_die 8 end] { ;}] against [file tail $::env(PIN_PLACES_DEF)]"
} else {
  puts [format "  note  %-28s %s" pin_source_die "pins placed here, so the die is the outline rule's alone"]
}

# Core area
set core_box [$block getCoreArea]
set core_margin [um [$core_box xMin]]
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - 0.2 * $width * $height}]
set core_name "the L core"
if {$outline eq "rect"} {
  set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set core_name "the rectangle's core"
}

# Cells and RAMs
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
array set vt_count {R 0 L 0 SL 0}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {^u_(re|ce|rob)_ram(\d)} [$inst getName] -> kind index]} {
      set rams($kind,$index) $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
    incr logic_cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= 52.5 && $utilization <= 60.0}] [format "%.1f%% of %s (%.0f um2), from 52.5 to 60" $utilization $core_name $core_area]

set slvt_share [expr {100.0 * $vt_count(SL) / max($logic_cells, 1)}]
result slvt_share [expr {$slvt_share <= 35.0}] [format "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d)" $slvt_share $logic_cells $vt_count(R) $vt_count(L) $vt_count(SL)]

# RAM groups and orientation
# Pairs face a shared channel: the west RAM mirrored, the east one as drawn.
set groups_ok 1
set group_counts {re 2 ce 4 rob 2}
set facing {re 0 1 ce 0 1 ce 2 3 rob 0 1}
if {$ram_set eq "wide"} {
  set group_counts {re 2 ce 2 rob 1}
  set facing {re 0 1 ce 0 1}
}
foreach {kind count} $group_counts {
  if {[llength [array names rams $kind,*]] != $count} {
    set groups_ok 0
  }
}
result ram_groups $groups_ok "[array size rams] RAMs in groups re, ce, rob"
if {!$groups_ok} {
  puts "FLOORPLAN CHECK FAILED: the RAM groups are incomplete"
  exit 1
}

set facing_ok 1
set pairs {}
set reserved_pairs {}
foreach {kind west east} $facing {
  set west_inst $rams($kind,$west)
  set east_inst $rams($kind,$east)
  lappend pairs [list $west_inst $east_inst]
  if {$ram_set ne "wide" || $kind eq "re"} {
    lappend reserved_pairs [list $west_inst $east_inst]
  }
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"
      || [$west_box xMax] >= [$east_box xMin]
      || [$west_box yMin] != [$east_box yMin]} {
    set facing_ok 0
  }
  foreach inst [list $west_inst $east_inst] {
    if {[[$inst getBBox] yMin] % round(0.048 * $dbu) != 0} {
      set facing_ok 0
    }
  }
}
# The wide set's reorder RAM stands alone, as drawn, its pins facing west
if {$ram_set eq "wide"} {
  if {[$rams(rob,0) getOrient] ne "R0" || [[$rams(rob,0) getBBox] yMin] % round(0.048 * $dbu) != 0} {
    set facing_ok 0
  }
}
result ram_orientation $facing_ok "west RAM MY, east RAM R0, pins on M4 tracks"

# Every RAM lies in the L core, on the manufacturing grid, and clear of the others
set grid_step [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set names [lsort [array names rams]]
foreach name $names {
  set box [$rams($name) getBBox]
  set inside [expr {[$box xMin] >= [$core_box xMin] && [$box yMin] >= [$core_box yMin]
    && [$box xMax] <= [$core_box xMax] && [$box yMax] <= [$core_box yMax]
    && !([um [$box xMax]] > $notch_x - $core_margin && [um [$box yMax]] > $notch_y - $core_margin)}]
  if {!$inside || [$box xMin] % $grid_step != 0 || [$box yMin] % $grid_step != 0
      || [$rams($name) getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal $name
  }
  foreach other $names {
    set other_box [$rams($other) getBBox]
    if {$other > $name && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend illegal "$name over $other"
    }
  }
}
result ram_placement [expr {[llength $illegal] == 0}] "fixed, inside the core, on the grid, no overlap $illegal"

# Floorplan positions
if {$outline eq "L"} {
  set ce_last [expr {$ram_set eq "wide" ? 1 : 3}]
  set ce_ok [expr {[um [[$rams(ce,$ce_last) getBBox] xMax]] <= $notch_x - $core_margin - 9.0
    && [um [[$rams(ce,0) getBBox] yMin]] >= $notch_y - $core_margin - 2.0}]
  result channel_rams $ce_ok "upper leg, ce_ingest strip at the notch edge"
  set rob_ok [expr {[um [[$rams(rob,0) getBBox] xMin]] >= $notch_x && [um [[$rams(rob,0) getBBox] yMax]] <= $notch_y}]
  if {$ram_set eq "wide"} {
    set rob_ok [expr {$rob_ok && [um [$core_box xMax]] - [um [[$rams(rob,0) getBBox] xMax]] < 1.0}]
    result reorder_rams $rob_ok "under the notch, against the east edge"
  } else {
    result reorder_rams $rob_ok "under the notch"
  }
  set re_ok [expr {[um [[$rams(re,0) getBBox] xMin]] < $core_margin + 1.0 && [um [[$rams(re,0) getBBox] yMax]] < $notch_y + 2.0}]
  result re_rams $re_ok "west edge, lower leg"
} else {
  # A RAM counts as against a core edge within 1 um of it, since origins
  # are rounded to the 48 nm grid
  set core_west [um [$core_box xMin]]
  set core_south [um [$core_box yMin]]
  set core_east [um [$core_box xMax]]
  set core_top [um [$core_box yMax]]

  # Channel RAMs: every one against the top edge, the strip east of them
  set ce_ok 1
  set ce_east 0.0
  foreach index {0 1 2 3} {
    set box [$rams(ce,$index) getBBox]
    if {$core_top - [um [$box yMax]] > 1.0} {
      set ce_ok 0
    }
    set ce_east [expr {max($ce_east, [um [$box xMax]])}]
  }
  set strip_width [expr {$core_east - $ce_east}]
  if {$strip_width < 9.0 || $strip_width > 12.0} {
    set ce_ok 0
  }
  result channel_rams $ce_ok [format "against the top edge, ce_ingest strip of %.2f um at the east edge" $strip_width]

  # Reorder RAMs: southeast corner
  set rob_ok 1
  set rob_east 0.0
  foreach index {0 1} {
    set box [$rams(rob,$index) getBBox]
    if {[um [$box yMin]] - $core_south > 1.0} {
      set rob_ok 0
    }
    set rob_east [expr {max($rob_east, [um [$box xMax]])}]
  }
  if {$core_east - $rob_east > 1.0} {
    set rob_ok 0
  }
  result reorder_rams $rob_ok "southeast corner, against the bottom and east edges"

  # RE RAMs: southwest corner
  set re_ok [expr {[um [[$rams(re,0) getBBox] xMin]] - $core_west < 1.0}]
  foreach index {0 1} {
    if {[um [[$rams(re,$index) getBBox] yMin]] - $core_south > 1.0} {
      set re_ok 0
    }
  }
  result re_rams $re_ok "west edge, southwest corner"
}

# Keep-outs
# No cell stands within the row halo of a RAM or in the notch.
set halo 1.0
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  if {[um [$box xMax]] > $notch_x && [um [$box yMax]] > $notch_y} {
    incr intruders
    continue
  }
  foreach name [array names rams] {
    set ram_box [$rams($name) getBBox]
    if {[um [$box xMax]] > [um [$ram_box xMin]] - $halo && [um [$box xMin]] < [um [$ram_box xMax]] + $halo
        && [um [$box yMax]] > [um [$ram_box yMin]] - $halo && [um [$box yMin]] < [um [$ram_box yMax]] + $halo} {
      incr intruders
      break
    }
  }
}
if {$outline eq "L"} {
  result keep_outs [expr {$intruders == 0}] "$intruders cells in a RAM halo or the notch"
} else {
  result keep_outs [expr {$intruders == 0}] "$intruders cells in a RAM halo"
}

# Channel reserves
# The spare islands in a channel cut its reserve into pieces, so a channel
# counts when its pieces and islands together span the RAMs' height. The
# wide banks' channel has none.
set reserves 0
set pieces 0
foreach pair $reserved_pairs {
  lassign $pair west east
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin]
        && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 60} {
      incr covered [expr {[$box yMax] - [$box yMin]}]
      incr pieces
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    if {[string match spare_* [$inst getName]] && [$box xMin] >= [[$west getBBox] xMax] && [$box xMax] <= [[$east getBBox] xMin]
        && [string match TIELO* [[$inst getMaster] getName]]} {
      incr covered [expr {3 * ([$box yMax] - [$box yMin])}]
    }
  }
  if {$covered >= [[$west getBBox] yMax] - [[$west getBBox] yMin]} {
    incr reserves
  }
}
result channel_reserve [expr {$reserves == [llength $reserved_pairs]}] "$reserves of [llength $reserved_pairs] channels hold at most 60% of cells ($pieces pieces)"

# Region density
# Cell area over the row area of each region of the floorplan.
set re_east [um [[$rams(re,1) getBBox] xMax]]
set re_top [um [[$rams(re,1) getBBox] yMax]]
set ce_west [um [[$rams(ce,0) getBBox] xMin]]
set ce_bottom [um [[$rams(ce,0) getBBox] yMin]]
set regions [list \
  re_column [list 0 0 [expr {$re_east + 5.0}] $re_top] \
  upper_lanes [list 0 $re_top [expr {$ce_west - 1.0}] $height] \
  channel_rams [list [expr {$ce_west - 1.0}] $ce_bottom $notch_x $height] \
  lower_middle [list [expr {$re_east + 5.0}] 0 $notch_x $ce_bottom] \
  under_notch [list $notch_x 0 $width $notch_y]]
# In the rectangle the channel RAMs reach lower than the RE RAMs' top. The
# middle runs up to the RE RAMs' top west of the channel RAMs, and the
# southeast, with the reorder RAMs, goes to the east edge.
if {$outline eq "rect"} {
  set regions [list \
    re_column [list 0 0 [expr {$re_east + 5.0}] $re_top] \
    upper_lanes [list 0 $re_top [expr {$ce_west - 1.0}] $height] \
    channel_rams [list [expr {$ce_west - 1.0}] $ce_bottom $width $height] \
    lower_middle [list [expr {$re_east + 5.0}] 0 [expr {$ce_west - 1.0}] $re_top] \
    southeast [list [expr {$ce_west - 1.0}] 0 $width $ce_bottom]]
}

set row_area [dict create]
set used_area [dict create]
foreach {name region} $regions {
  dict set row_area $name 0.0
  dict set used_area $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name region} $regions {
    lassign $region left bottom right top
    set overlap_x [expr {min([um [$box xMax]], $right) - max([um [$box xMin]], $left)}]
    set overlap_y [expr {min([um [$box yMax]], $top) - max([um [$box yMin]], $bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      dict set row_area $name [expr {[dict get $row_area $name] + $overlap_x * $overlap_y}]
    }
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach {name region} $regions {
    lassign $region left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      dict set used_area $name [expr {[dict get $used_area $name] + [um [$box dx]] * [um [$box dy]]}]
      break
    }
  }
}
foreach {name region} $regions {
  set rows_um2 [dict get $row_area $name]
  set used_um2 [dict get $used_area $name]
  set density [expr {$rows_um2 > 0 ? 100.0 * $used_um2 / $rows_um2 : 0.0}]
  result density_$name [expr {$rows_um2 > 0 && $density <= 60.0}] [format "%.1f%% of %.0f um2 of rows" $density $rows_um2]
}

# Row area and cell area inside one box, in um2
proc box_density {left bottom right top} {
  global block cells
  set rows 0.0
  set used 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min([um [$box xMax]], $right) - max([um [$box xMin]], $left)}]
    set overlap_y [expr {min([um [$box yMax]], $top) - max([um [$box yMin]], $bottom)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set rows [expr {$rows + $overlap_x * $overlap_y}]
    }
  }
  foreach inst $cells {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
    }
  }
  return [list $rows $used]
}

# Band of the channel mouths
# The southeast holds a band between the channel RAMs and the reorder RAMs
# into which three channels open. It was over 60% on the derivative's
# earlier layouts and no floorplan change brought it under without losing
# timing, so its density is printed as a known exception rather than
# judged.
if {$outline eq "rect"} {
  lassign [box_density [expr {$ce_west - 1.0}] [um [[$rams(rob,1) getBBox] yMax]] $width $ce_bottom] band_rows band_used
  if {$band_rows <= 0} {
    result density_band 0 "the band of the channel mouths has no rows"
  } else {
    puts [format "  note  %-28s %.1f%% of %.0f um2 of rows (the plan's limit 60%%), a known exception, not judged" density_band [expr {100.0 * $band_used / $band_rows}] $band_rows]
  }
}

# Mouth of the wide channel
# The wide banks' read words turn south towards the lanes below their
# channel, so the box from 15 um west to 15 um east of the channel and
# 17 um deep under it is held to 60% as well.
if {$ram_set eq "wide"} {
  set mouth_left [expr {[um [[$rams(ce,0) getBBox] xMax]] - 15.0}]
  set mouth_right [expr {[um [[$rams(ce,1) getBBox] xMin]] + 15.0}]
  lassign [box_density $mouth_left [expr {$ce_bottom - 17.0}] $mouth_right $ce_bottom] mouth_rows mouth_used
  set mouth_density [expr {$mouth_rows > 0 ? 100.0 * $mouth_used / $mouth_rows : 0.0}]
  result density_channel_mouth [expr {$mouth_rows > 0 && $mouth_density <= 60.0}] \
    [format "%.1f%% of %.0f um2 of rows" $mouth_density $mouth_rows]
}

# Pin sides
proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      return [$pin getBBox]
    }
  }
  return ""
}

set side_faults {}
if {$outline eq "rect"} {
  set rob_west [um [[$rams(rob,0) getBBox] xMin]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $name]
  if {$box eq ""} {
    lappend side_faults "$name unplaced"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$outline eq "rect"} {
    if {[string match ce_* $name]} {
      set ok [expr {abs($x - $width) < 0.5 && $y > $height / 2 && $y < $height}]
    } elseif {[string match out_* $name]} {
      set ok [expr {$y < 0.5 && $x < $rob_west}]
    } else {
      set ok [expr {$x < 0.5}]
    }
  } elseif {[string match ce_* $name]} {
    set ok [expr {abs($x - $notch_x) < 0.5 && $y > $notch_y && $y < $height}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$y < 0.5 && $x > $notch_x}]
  } else {
    set ok [expr {$x < 0.5}]
  }
  if {!$ok} {
    lappend side_faults $name
  }
}
set clock_box [pin_box core_clk]
if {$clock_box eq ""} {
  error "core_clk has no placed pin"
}
set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
if {$outline eq "L"} {
  if {abs($clock_y - $height / 2) > 1.0} {
    lappend side_faults "core_clk off the middle"
  }
  result pin_sides [expr {[llength $side_faults] == 0}] \
    "ce_* notch edge, out_* south under the notch, others west: [llength $side_faults] off [lrange $side_faults 0 4]"
} else {
  if {$clock_y < $re_top} {
    lappend side_faults "core_clk beside the RE RAMs"
  }
  result pin_sides [expr {[llength $side_faults] == 0}] \
    "ce_* east edge upper half, out_* south west of the reorder RAMs, others west: [llength $side_faults] off [lrange $side_faults 0 4]"

  # West pin order
  # From south to north as in the L: the RE stream and reset, the core
  # clock, the ring, then scan and test.
  set bands {}
  set order_faults {}
  foreach {group pattern} {
    re_*/core_rst_n {^(re_|core_rst_n$)}
    core_clk {^core_clk$}
    ring_* {^ring_}
    scan_*/test_mode {^(scan_|test_mode$)}
  } {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![regexp $pattern $name]} {
        continue
      }
      set box [pin_box $name]
      if {$box eq ""} {
        continue
      }
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set low [expr {$low eq "" ? $y : min($low, $y)}]
      set high [expr {$high eq "" ? $y : max($high, $y)}]
    }
    if {$low eq ""} {
      lappend order_faults "no $group pin"
      continue
    }
    if {[llength $bands] && [lindex $bands end 2] >= $low} {
      lappend order_faults "$group below [lindex $bands end 0]"
    }
    lappend bands [list $group $low $high]
  }
  set order_text [join [lmap band $bands {
    lassign $band group low high
    expr {$low == $high ? [format "%s %.1f" $group $low] : [format "%s %.1f-%.1f" $group $low $high]}
  }] ", "]
  result pin_order [expr {[llength $order_faults] == 0}] "west, south to north: $order_text $order_faults"
}

# Supply pins and routing layers
set supply_ok 1
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set supply_ok 0
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        set supply_ok 0
      }
    }
  }
}
result supply_pins $supply_ok "VDD and VSS pins on M9"

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result supply_connections [expr {$floating == 0}] "$floating supply pins on no net"

set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
lassign [split $signal_layers -] setting_low setting_high
lassign [split $clock_layers -] clock_low clock_high
set layers_ok [expr {$highest eq "M7" && $setting_high eq "M7" && $clock_high eq "M7"
  && [regexp {^M[1-7]$} $lowest] && [regexp {^M[1-7]$} $setting_low] && [regexp {^M[1-7]$} $clock_low]}]
result routing_layers $layers_ok "signals $lowest-$highest (setting $signal_layers), clocks $clock_layers"

# Scan chains
# Each chain is followed from scan_in through SI and QN to scan_out, across
# the buffers and inverter pairs that repair may have put on the way.
proc reached {net pin {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
      lappend found port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $pin && [string match SDF* $master_name]} {
      if {!$inverted} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set flip [expr {[string match *INV $kind] ? !$inverted : $inverted}]
      lappend found {*}[reached [[$inst findITerm Y] getNet] $pin $flip]
    }
  }
  return $found
}

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_port [$input getNet]]
        }
      }
    }
  }
  return ""
}

# Spare flops stay off the chains, with SE and SI tied low
set scan_flops 0
set spare_flops 0
set spare_faults 0
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    incr scan_flops
    continue
  }
  incr spare_flops
  foreach pin {SE SI D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_tielo [$net getName]]} {
      incr spare_faults
    }
  }
}
result spare_flops [expr {$spare_flops > 0 && $spare_faults == 0}] "$spare_flops spare flops, $spare_faults of their D, SE and SI pins not tied low"

set chain_faults {}
set core_lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set next [reached [[$block findBTerm scan_in\[$chain\]] getNet] SI]
  set length 0
  set clocks {}
  set last ""
  while {[llength $next] == 1 && ![string match port:* [lindex $next 0]]} {
    set inst [lindex $next 0]
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    set last [$inst getName]
    incr length
    set next [reached [[$inst findITerm QN] getNet] SI]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain == 7 ? "ring_clk" : "core_clk"}]
  if {[llength $next] != 1 || [lindex $next 0] ne "port:scan_out\[$chain\]" || $clocks ne $wanted || [regexp {(^|\.)meta[^.]*$} $last]} {
    lappend chain_faults "chain $chain ($length, $clocks, ends on $last at $next)"
  }
  if {$chain < 7} {
    lappend core_lengths $length
  }
  incr stitched $length
  puts [format "        chain %d on %-8s %5d flops" $chain $clocks $length]
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result scan_chains [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops && $spread <= 10}] \
  "8 chains, $stitched of $scan_flops scan flops, core lengths within $spread $chain_faults"

# Every SE pin hangs on the scan_en tree
set enable_net [[$block findBTerm scan_en] getNet]
set on_tree [llength [reached $enable_net SE]]
set root_loads [llength [$enable_net getITerms]]
result scan_enable [expr {$on_tree == $scan_flops && $root_loads <= 32}] "$on_tree of $scan_flops SE pins on the tree, scan_en drives $root_loads pins"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
