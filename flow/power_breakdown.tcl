# Power of each instance at one corner with the workload's activity
#
# Writes three tables for flow/power_breakdown.py:
#   instances.tsv  instance, cell, internal, switching and leakage power (W)
#                  with the workload's activity, and the internal power of
#                  each register again with every pin but its clock held
#                  still, which is the clock pin's share
#   gates.tsv      each clock gate's clock, enable and gated-clock activity
#   annotation.tsv how each pin's activity was found where it was not set
#                  from the activity file (propagated, a clock, or none)
#   connections.tsv each pin of each cell with its direction and net
#   nets.txt       driven nets without activity, against the bound
# Environment: POWER_LIBS, POWER_LEFS, POWER_DEF, POWER_SDC, and either
# POWER_SPEF (a routed layout) or POWER_RC and POWER_CLOCK_SLEW (a placed
# one, on placement estimates with ideal clocks of that slew in ps);
# POWER_ACTIVITY (the table of flow/power_activity.py);
# POWER_MAX_UNANNOTATED (a share of the driven nets);
# POWER_OUT, a folder.

set out $::env(POWER_OUT)
file mkdir $out
if {![file exists $::env(POWER_ACTIVITY)] || [file size $::env(POWER_ACTIVITY)] == 0} {
  error "activity file $::env(POWER_ACTIVITY) is missing or empty"
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted: $::env(POWER_SPEF)"
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set parasitics "placement estimates: $::env(POWER_DEF), ideal clocks at $::env(POWER_CLOCK_SLEW) ps"
  read_sdc $::env(POWER_SDC)
  # No tree yet, so the clock pins see an ideal clock with a routed tree's
  # slew rather than one port driving every register.
  set_clock_transition $::env(POWER_CLOCK_SLEW) [all_clocks]
}

# Activity: each net's transitions per core clock period and its share of
# time high, from flow/power_activity.py, set on the net's driver (a cell's
# output or an input port). The loads take their driver's activity.
set annotated 0
set missing {}
set activity [open $::env(POWER_ACTIVITY)]
set seen [dict create]
while {[gets $activity line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] name transitions duty
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    lappend missing $name
    continue
  }
  dict set seen [get_full_name $net] 1
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    set_power_activity -pins $drivers -activity $transitions -duty $duty -clock [get_clocks core_clk]
    incr annotated
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] && [get_property $ports direction] eq "input"} {
    set_power_activity -input_ports $ports -activity $transitions -duty $duty -clock [get_clocks core_clk]
    incr annotated
  }
}
close $activity

# Every net with a driver must have been in the activity file
set driven 0
set unannotated {}
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} {
    continue
  }
  incr driven
  if {![dict exists $seen [get_full_name $net]]} {
    lappend unannotated [get_full_name $net]
  }
}
set bound $::env(POWER_MAX_UNANNOTATED)
set share [expr {$driven ? double([llength $unannotated]) / $driven : 1.0}]
set notes [open $out/nets.txt w]
puts $notes [format "nets driven by a cell: %d; without activity: %d (%.3f%%, bound %.3f%%); activity names not in the design: %d" \
  $driven [llength $unannotated] [expr {100 * $share}] [expr {100 * $bound}] [llength $missing]]
foreach name $unannotated {
  puts $notes "without activity: $name"
}
foreach name [lrange $missing 0 49] {
  puts $notes "not in the design: $name"
}
close $notes
if {$share > $bound} {
  error [format "%d of %d driven nets have no activity (%.3f%%), over the bound of %.3f%%" \
    [llength $unannotated] $driven [expr {100 * $share}] [expr {100 * $bound}]]
}

set corner [sta::cmd_scene]
set sequential {^(DFF|SDF|DHL|DLL|ASYNC)}

# Pass 1: every pin with the workload's activity
set table [open $out/instances.tsv w]
puts $table "# $parasitics; activity $::env(POWER_ACTIVITY)"
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
set rows {}
set registers {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  dict set rows $name [list $cell {*}[lrange [sta::instance_power $inst $corner] 0 2]]
  if {[regexp $sequential $cell]} {
    lappend registers $inst
  }
}

# Gates and annotation, with pass 1's activity
set gates [open $out/gates.tsv w]
puts $gates "gate\tcell\tclk_density\tenable_duty\tgclk_density"
set origins [dict create]
set annotation [open $out/annotation.tsv w]
puts $annotation "pin\tdirection\torigin"
set connections [open $out/connections.tsv w]
puts $connections "instance\tpin\tdirection\tnet"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match ICG* $cell]} {
    # Names hold brackets, so pins are found from the instance, not by pattern
    foreach pin [get_pins -of_objects $inst] {
      set gate_pin([lindex [split [get_full_name $pin] /] end]) [get_property $pin activity]
    }
    set clk $gate_pin(CLK)
    set ena $gate_pin(ENA)
    set gclk $gate_pin(GCLK)
    puts $gates [join [list [get_full_name $inst] $cell [lindex $clk 0] [lindex $ena 1] [lindex $gclk 0]] \t]
  }
  if {[get_property $inst is_hierarchical] || [string match FILLER* [get_full_name $inst]] || [string match TAP* [get_full_name $inst]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    # An open pin gives no net, or the name NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      dict incr origins "unconnected"
      continue
    }
    puts $connections [join [list [get_full_name $inst] [lindex [split [get_full_name $pin] /] end] [get_property $pin direction] [get_full_name $net]] \t]
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {saif user}} {
      puts $annotation [join [list [get_full_name $pin] [get_property $pin direction] $origin] \t]
    }
  }
}
close $gates
close $annotation
close $connections

# Pass 2: registers with every pin but the clock held still
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    set_power_activity -pins $pin -density 0 -duty 0
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set_power_activity -pins $pin -density 0 -duty 0
  }
}
set clock_pin [dict create]
foreach inst $registers {
  dict set clock_pin [get_full_name $inst] [lindex [sta::instance_power $inst $corner] 0]
}

dict for {name row} $rows {
  set share [expr {[dict exists $clock_pin $name] ? [dict get $clock_pin $name] : 0.0}]
  puts $table [join [list $name {*}$row $share] \t]
}
close $table

set summary [open $out/summary.txt w]
dict for {origin count} $origins {
  puts $summary "pins $origin $count"
}
close $summary
puts "power breakdown tables written to $out"
