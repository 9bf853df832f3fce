# Setup slack by unit group on a placed layout, at SS on placement estimates

proc required_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "$name: cannot read $path"
    }
  }
  return $::env($name)
}

set database [required_input REPORT_DB]
set sdc [required_input REPORT_SDC]
set libs [required_input REPORT_LIBS]
set platform [required_input REPORT_PLATFORM]
set out_dir $::env(REPORT_OUT)
set tag $::env(REPORT_TAG)
set_thread_count 4

# Libraries and layout
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Placement estimates read a routed layout without complaint but far from
# its wires, so a routed database is refused.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    error "$database is routed, and this report times placement estimates only"
  }
}

# Parasitics and constraints, as the place stage has them
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc $sdc
estimate_parasitics -placement

# Unit of a path's start or end: the instance name up to its first dot, or
# the port's bus name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return [regsub {\[.*$} $name ""]
  }
  if {[regexp {^([^./]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# Centre of a pin or port on the layout, in um
proc pin_point {pin} {
  global microns
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    set box ""
    foreach bpin [[sta::sta_to_db_port $pin] getBPins] {
      set box [$bpin getBBox]
    }
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  if {$box eq ""} {
    return {0 0}
  }
  list [expr {([$box xMin] + [$box xMax]) / 2 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
}

proc distance {from to} {
  lassign [pin_point $from] x0 y0
  lassign [pin_point $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Length of a path, pin to pin along its points
proc path_length {path_end} {
  set total 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set total [expr {$total + [distance $previous $pin]}]
    }
    set previous $pin
  }
  return $total
}

# The scan links are timed in functional mode too, but carry no data there,
# so ends at a scan input are left out.
proc data_ends {path_ends} {
  lmap path_end $path_ends {
    if {[string match */SI [get_full_name [get_property $path_end endpoint]]]} {
      continue
    }
    set path_end
  }
}

# Groups
# Each end appears once, with its worst path from the group's starts.
set groups {
  ram_to_lane     {u_re_ram*.u_macro u_ce_ram*.u_macro u_*_ram*.rdata*}  {u_lanes.*}
  channel_to_lane {u_ce_ram* u_ce_ingest.*}                             {u_lanes.*}
  re_to_lane      {u_re_ram* u_re_ingest.*}                             {u_lanes.*}
  lane_to_lane    {u_lanes.*}                                           {u_lanes.*}
}
set many 1000000
set lines {}
lappend lines "== $database"
lappend lines "   SS, placement estimates, $sdc"
lappend lines [format "   worst setup slack %+.1f ps, total negative %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines ""
lappend lines "distance: start pin to end pin, wire: pin to pin along the path, Manhattan"
lappend lines [format "%-16s %6s %11s %14s %10s %15s %15s" group ends "worst (ps)" "distance (um)" "wire (um)" \
  "mean dist (um)" "mean wire (um)"]
set worst_lines {}
foreach {name starts ends} $groups {
  set path_ends [data_ends [find_timing_paths -path_delay max -from [get_cells $starts] -to [get_cells $ends] \
    -group_path_count $many -endpoint_path_count 1 -sort_by_slack]]
  if {![llength $path_ends]} {
    lappend lines [format "%-16s %6d" $name 0]
    continue
  }
  set spread 0.0
  set wire 0.0
  foreach path_end $path_ends {
    set spread [expr {$spread + [distance [get_property $path_end startpoint] [get_property $path_end endpoint]]}]
    set wire [expr {$wire + [path_length $path_end]}]
  }
  set worst [lindex $path_ends 0]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set count [llength $path_ends]
  lappend lines [format "%-16s %6d %+11.1f %14.1f %10.1f %15.1f %15.1f" $name $count [get_property $worst slack] \
    [distance $start $end] [path_length $worst] [expr {$spread / $count}] [expr {$wire / $count}]]
  lappend worst_lines [format "%-16s %s -> %s" $name [get_full_name $start] [get_full_name $end]]
}
lappend lines ""
lappend lines "worst path of each group"
lappend lines {*}$worst_lines

# Ten worst ends
set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange [data_ends $path_ends] 0 9]
lappend lines ""
lappend lines "ten worst ends"
lappend lines [format "%11s  %-13s %-13s %14s %10s  %s" "slack (ps)" "start unit" "end unit" "distance (um)" "wire (um)" "end"]
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  lappend lines [format "%+11.1f  %-13s %-13s %14.1f %10.1f  %s" [get_property $path_end slack] \
    [unit_of $start] [unit_of $end] [distance $start $end] [path_length $path_end] [get_full_name $end]]
}

# Ends under 45 ps, about 5% of the period, by start and end unit
set path_ends [data_ends [find_timing_paths -path_delay max -slack_max 45 -group_path_count $many -endpoint_path_count 1 -sort_by_slack]]
set pairs [dict create]
foreach path_end $path_ends {
  set pair [list [unit_of [get_property $path_end startpoint]] [unit_of [get_property $path_end endpoint]]]
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list 0 [get_property $path_end slack]]
  }
  lassign [dict get $pairs $pair] count worst
  dict set pairs $pair [list [incr count] $worst]
}
lappend lines ""
lappend lines "ends under +45 ps by start and end unit ([llength $path_ends] ends)"
lappend lines [format "%-13s %-13s %6s %11s" "start unit" "end unit" ends "worst (ps)"]
dict for {pair figures} $pairs {
  lassign $pair start_unit end_unit
  lassign $figures count worst
  lappend lines [format "%-13s %-13s %6d %+11.1f" $start_unit $end_unit $count $worst]
}

file mkdir $out_dir
set report $out_dir/placed_groups_$tag.txt
set partial $report.[pid]
set stream [open $partial w]
puts $stream [join $lines \n]
close $stream
file rename -force $partial $report
puts [join $lines \n]
