# Global-route congestion in the channel beside each RAM's pin edge

proc required_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set database [required_input REPORT_DB]
set out_dir [required_input REPORT_OUT]
set tag [required_input REPORT_TAG]
set channel_um [expr {[info exists ::env(CHANNEL_UM)] ? $::env(CHANNEL_UM) : 10.0}]
set_thread_count 4

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Global route as the route stage runs it
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  error "$database: the global router left no gcell grid"
}
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}

# Gcell centres, in database units
proc centres {lines last} {
  set points {}
  foreach start $lines end [concat [lrange $lines 1 end] $last] {
    lappend points [expr {($start + $end) / 2}]
  }
  return $points
}
set die [$block getDieArea]
set centre_x [centres $grid_x [$die xMax]]
set centre_y [centres $grid_y [$die yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "$database holds no RAM macro"
}

# Pin edge: the side of the placed macro nearest the centre of its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $least} {
      set best $edge
      set least $distance
    }
  }
  return [list $best $count]
}

proc inside_macro {x y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Channel windows
# The window is channel_um wide outside the pin edge and runs along the whole
# edge. Gcells under another macro are left out; the die edge clips it.
set width [expr {round($channel_um * $microns)}]
set lines {}
lappend lines "== $database"
lappend lines "   global route after the route stage's layer adjustment (M2-M7 at 0.25), channel $channel_um um"
lappend lines ""
lappend lines "usage: the window's summed gcell usage over its capacity per layer"
lappend lines "worst: its fullest gcell, usage over capacity summed over M2-M7, over: gcell layers above capacity"
set header [format "%-22s %-18s %-6s %5s %6s" instance master edge pins gcells]
foreach layer $layers {
  append header [format " %6s" [$layer getName]]
}
append header [format " %7s %5s" worst over]
lappend lines $header
set totals [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  lassign [pin_edge $inst] edge pins
  set box [$inst getBBox]
  switch $edge {
    west  { set window [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set window [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]] }
    south { set window [list [$box xMin] [expr {[$box yMin] - $width}] [$box xMax] [$box yMin]] }
    north { set window [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $width}]] }
  }
  lassign $window x0 y0 x1 y1
  set cells 0
  set over 0
  set worst 0.0
  set usage [dict create]
  set capacity [dict create]
  for {set i 0} {$i < [llength $centre_x]} {incr i} {
    set x [lindex $centre_x $i]
    if {$x < $x0 || $x > $x1} {
      continue
    }
    for {set j 0} {$j < [llength $centre_y]} {incr j} {
      set y [lindex $centre_y $j]
      if {$y < $y0 || $y > $y1 || [inside_macro $x $y]} {
        continue
      }
      incr cells
      set cell_use 0
      set cell_cap 0
      foreach layer $layers {
        set cap [expr {int([$grid getCapacity $layer $i $j])}]
        set use [expr {int([$grid getUsage $layer $i $j])}]
        dict incr usage [$layer getName] $use
        dict incr capacity [$layer getName] $cap
        incr cell_use $use
        incr cell_cap $cap
        if {$use > $cap} {
          incr over
        }
      }
      if {$cell_cap > 0 && double($cell_use) / $cell_cap > $worst} {
        set worst [expr {double($cell_use) / $cell_cap}]
      }
    }
  }
  if {!$cells} {
    error "[$inst getName]: no gcell in the channel beside its $edge edge"
  }
  set line [format "%-22s %-18s %-6s %5d %6d" [$inst getName] [[$inst getMaster] getName] $edge $pins $cells]
  foreach layer $layers {
    set name [$layer getName]
    set cap [dict get $capacity $name]
    if {$cap > 0} {
      append line [format " %5.1f%%" [expr {100.0 * [dict get $usage $name] / $cap}]]
    } else {
      append line [format " %6s" --]
    }
  }
  append line [format " %6.1f%% %5d" [expr {100.0 * $worst}] $over]
  lappend lines $line
}

file mkdir $out_dir
set report $out_dir/pin_edge_congestion_$tag.txt
set partial $report.[pid]
set stream [open $partial w]
puts $stream [join $lines \n]
close $stream
file rename -force $partial $report
puts [join $lines \n]
