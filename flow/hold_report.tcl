# Worst hold path through every hold buffer, one layout and one corner a session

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
set corner $::env(REPORT_CORNER)
set out_dir $::env(REPORT_OUT)
set tag $::env(REPORT_TAG)
set spef ""
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set spef [required_input REPORT_SPEF]
}
set_thread_count 4

# Libraries, layout, parasitics, constraints
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# A routed layout must come with its extraction. Placement estimates are
# only for a layout without wires, and use the flow's RC: the platform's
# values, clock wires on M5, and M8 and M9 left to the grid.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
} elseif {$routed} {
  error "$database is routed, so REPORT_SPEF must name its extraction"
} else {
  source [required_input REPORT_PLATFORM]/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc
if {![llength [all_clocks]]} {
  error "$sdc defines no clock"
}
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Hold buffers and their chains
# A chain is a run of hold buffers each driven by the one before it. Every
# buffer names the first buffer of its run.
set hold_cells [get_cells hold*]
if {![llength $hold_cells]} {
  error "$database holds no hold buffers"
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_head [dict create]
set chain_position [dict create]
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  set position 1
  set head $name
  while {1} {
    set upper [net_driver [[input_iterm $inst] getNet]]
    if {$upper eq "" || ![string match hold* [$upper getName]]} {
      break
    }
    set inst $upper
    set head [$upper getName]
    incr position
  }
  dict set chain_head $name $head
  dict set chain_position $name $position
}
set chain_length [dict create]
dict for {name head} $chain_head {
  dict incr chain_length $head
}

proc is_block {cell} {
  return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

# Early clock arrival at the clock pin of an instance, in ps
proc launch_latency {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_min_rise]
    }
  }
  return ""
}

# Clock gate above a register or RAM, or "none" where the tree reaches it ungated
proc clock_gate {cell} {
  global gate_of_net
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set net ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      break
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    return -
  }
  set key [$net getName]
  if {[info exists gate_of_net($key)]} {
    return $gate_of_net($key)
  }
  set gate none
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gate [string map {\\ ""} [$driver getName]]
      break
    }
    set upper [input_iterm $driver]
    if {$upper eq ""} {
      break
    }
    set net [$upper getNet]
  }
  set gate_of_net($key) $gate
  return $gate
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Worst path through each buffer
set columns {buffer master x_um y_um chain_head chain_position chain_length
  slack hold_cells hold_delay start_pin start_kind end_pin end_kind end_master
  launch_latency capture_latency crpr launch_gate capture_gate group}
set rows {}
set unconstrained 0
set microns [$block getDbUnitsPerMicron]
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set worst ""
  foreach path_end [find_timing_paths -through $output -path_delay min -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  set row [list $name [get_property $cell ref_name] \
    [format %.3f [expr {double($x) / $microns}]] [format %.3f [expr {double($y) / $microns}]] \
    [dict get $chain_head $name] [dict get $chain_position $name] \
    [dict get $chain_length [dict get $chain_head $name]]]
  if {$worst eq ""} {
    incr unconstrained
    lappend rows [concat $row [lrepeat 14 -]]
    continue
  }

  # Delay of the hold cells on the path, input pin to output pin
  set hold_count 0
  set hold_delay 0.0
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne "" && [string match hold* [get_full_name [get_cells -of_objects $pin]]]
        && [get_property $pin direction] eq "output"
        && [get_cells -of_objects $previous_pin] eq [get_cells -of_objects $pin]} {
      incr hold_count
      set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }

  # Start and end
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set start_latency -
  set launch_gate -
  if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
    set start_kind port
  } else {
    set start_cell [get_cells -of_objects $start]
    set start_kind [expr {[is_block $start_cell] ? "macro" : "register"}]
    set start_latency [launch_latency $start_cell]
    set launch_gate [clock_gate $start_cell]
    if {$start_latency eq ""} {
      set start_kind other
      set start_latency -
    }
  }
  if {[llength [get_ports -quiet [get_full_name $end]]]} {
    set end_kind port
    set end_master -
    set capture_gate -
  } else {
    set end_cell [get_cells -of_objects $end]
    set end_master [get_property $end_cell ref_name]
    set capture_gate [clock_gate $end_cell]
    if {[is_block $end_cell]} {
      set end_kind macro
    } elseif {[get_property $end lib_pin_name] eq "SI"} {
      set end_kind scan_in
    } else {
      set end_kind data
    }
  }
  set capture [expr {[$worst target_clk_arrival] - [$worst target_clk_time]}]
  lappend rows [concat $row [list [format %.2f [get_property $worst slack]] $hold_count [format %.2f $hold_delay] \
    [get_full_name $start] $start_kind [get_full_name $end] $end_kind $end_master \
    [expr {$start_latency eq "-" ? "-" : [format %.2f $start_latency]}] [ps $capture] [ps [expr {-[$worst check_crpr]}]] \
    $launch_gate $capture_gate [$worst path_group_name]]]
}

if {$unconstrained == [llength $rows]} {
  error "no hold buffer lies on a constrained min path, so the constraints did not apply"
}

# The table is written whole or not at all
file mkdir $out_dir
set table $out_dir/hold_paths_$tag.tsv
set partial $table.[pid]
set stream [open $partial w]
puts $stream "# $database, corner $corner, [expr {$spef eq "" ? "placement estimates" : $spef}], $sdc"
puts $stream [join $columns \t]
foreach row $rows {
  puts $stream [join $row \t]
}
close $stream
file rename -force $partial $table
puts "hold buffers: [llength $rows], without a constrained min path: $unconstrained"
puts "written: $table"
