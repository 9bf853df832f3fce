# Clock tree of one layout at one corner: latency by leg and clock gate, depth, cells and wire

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
set clock_name core_clk
if {[info exists ::env(REPORT_CLOCK)] && $::env(REPORT_CLOCK) ne ""} {
  set clock_name $::env(REPORT_CLOCK)
}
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
set microns [$block getDbUnitsPerMicron]

# A routed layout must come with its extraction. Placement estimates use
# the flow's RC: the platform's values, clock wires on M5, and M8 and M9
# left to the grid.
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
if {![llength [get_clocks -quiet $clock_name]]} {
  error "$sdc does not define $clock_name"
}

# Legs of the L
# The notch takes the north-east corner, so the lower leg spans the die and
# the upper leg ends where the notch starts. The elbow band straddles the
# seam and is counted beside the legs, not instead of them.
set notch_x 155.52
set notch_y 86.40
set elbow_low 60.0
set elbow_high 110.0
set region_names {all lower upper elbow}
set region_heading leg

# Thirds of the rectangle
# OUTLINE=rect reads the rectangle as west, middle and east thirds of the
# die's width. The channel RAMs' band (east of their west edge and above
# their lower edge, with the ce_ingest strip) is counted beside the thirds,
# as the elbow is beside the legs.
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "L"}]
if {$outline ni {L rect}} {
  error "unknown outline '$outline' (L or rect)"
}
if {$outline eq "rect"} {
  set third [expr {[[$block getDieArea] xMax] / 3.0 / $microns}]
  set band_x ""
  set band_y ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_ce_ram* [$inst getName]]} {
      set box [$inst getBBox]
      set band_x [expr {$band_x eq "" ? [$box xMin] : min($band_x, [$box xMin])}]
      set band_y [expr {$band_y eq "" ? [$box yMin] : min($band_y, [$box yMin])}]
    }
  }
  if {$band_x eq ""} {
    error "no channel RAM u_ce_ram* in $database"
  }
  set band_x [expr {$band_x / double($microns)}]
  set band_y [expr {$band_y / double($microns)}]
  set region_names {all west middle east ce_band}
  set region_heading third
}

proc inst_center {inst} {
  global microns
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
}

proc regions {x y} {
  global notch_x notch_y elbow_low elbow_high outline
  if {$outline eq "rect"} {
    global third band_x band_y
    set found [list [lindex {west middle east} [expr {min(2, int($x / $third))}]]]
    if {$x >= $band_x && $y >= $band_y} {
      lappend found ce_band
    }
    return $found
  }
  set found [list [expr {$y < $notch_y ? "lower" : "upper"}]]
  if {$x < $notch_x && $y > $elbow_low && $y < $elbow_high} {
    lappend found elbow
  }
  return $found
}

# Buffers and inverters pass the clock on, clock gates pass it from CLK to GCLK
array set kind_of_master {}
proc master_kind {master} {
  global kind_of_master
  set name [$master getName]
  if {![info exists kind_of_master($name)]} {
    set kind sink
    if {[string match ICG* $name]} {
      set kind gate
    } elseif {![$master isBlock]} {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set kind buffer
      }
    }
    set kind_of_master($name) $kind
  }
  return $kind_of_master($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc sta_name {name} {
  return [string map {\\ ""} $name]
}

# Early and late rising arrival of the clock at a pin, in ps
proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    error "$pin_name sees no rising edge of the clock"
  }
  return [list $early $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  if {![llength $values]} {
    return [list - - - -]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [format %.1f $low] [format %.1f [mean $values]] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# Walk the tree
# Each entry is a net with the buffer count above it, the clock gate it is
# behind and the buffer count since that gate.
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
  error "no port $clock_name in $database"
}
set pending [list [list [$port getNet] 0 none 0]]
set tree_nets {}
set tree_cells {}
set gates [dict create]
set sinks {}
set other_loads 0
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net level gate after_gate
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind [$inst getMaster]]
    set name [$inst getName]
    if {$kind eq "buffer"} {
      lappend tree_cells $inst
      set next [output_net $inst]
      if {$next ne ""} {
        lappend pending [list $next [expr {$level + 1}] $gate [expr {$after_gate + ($gate ne "none")}]]
      }
    } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend tree_cells $inst
      dict set gates $name [list $level $gate]
      set next [output_net $inst]
      if {$next ne ""} {
        lappend pending [list $next $level $name 0]
      }
    } elseif {[get_property [get_pins $name/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend sinks [list $name [[$iterm getMTerm] getName] [$inst getMaster] $level $gate $after_gate]
    } else {
      incr other_loads
    }
  }
}
if {![llength $sinks]} {
  error "the tree of $clock_name reaches no register"
}

# Latency at every sink
# Latency is the mean of the early and late arrival, as in the flow's clock
# report. RAM clock pins are listed apart and left out of the figures.
set registers {}
set rams {}
foreach sink $sinks {
  lassign $sink name pin master level gate after_gate
  lassign [arrivals $name/$pin] early late
  lassign [inst_center [$block findInst $name]] x y
  set record [list $name $pin $level $gate $after_gate $early $late [expr {($early + $late) / 2.0}] $x $y]
  if {[$master isBlock]} {
    lappend rams $record
  } else {
    lappend registers $record
  }
}

set lines {}
lappend lines "Clock tree of $clock_name in [file join [file tail [file dirname $database]] [file tail $database]] at $corner"
lappend lines "Parasitics: [expr {$spef eq "" ? "placement estimates" : [file join [file tail [file dirname $spef]] [file tail $spef]]}]"
lappend lines "Latency is the mean of the early and late rising arrival at the clock pin, in ps. Skew is max less min."
lappend lines ""

# Latency by region
if {$outline eq "L"} {
  lappend lines "Registers by region (lower leg y < $notch_y um, upper leg above, elbow x < $notch_x um and $elbow_low < y < $elbow_high um)"
} else {
  lappend lines [format "Registers by region (thirds of the width split at x = %.2f and %.2f um, ce_band x > %.2f um and y > %.2f um)" \
    $third [expr {2 * $third}] $band_x $band_y]
}
lappend lines [format "%-8s %7s %8s %8s %8s %8s %9s %9s" region sinks min mean max skew "min early" "max late"]
set region_latency [dict create]
set region_early [dict create]
set region_late [dict create]
foreach region $region_names {
  dict set region_latency $region {}
  dict set region_early $region {}
  dict set region_late $region {}
}
foreach record $registers {
  lassign $record name pin level gate after_gate early late latency x y
  foreach region [concat all [regions $x $y]] {
    dict lappend region_latency $region $latency
    dict lappend region_early $region $early
    dict lappend region_late $region $late
  }
}
foreach region $region_names {
  set values [dict get $region_latency $region]
  set early [dict get $region_early $region]
  set late [dict get $region_late $region]
  lappend lines [format "%-8s %7d %8s %8s %8s %8s %9s %9s" $region [llength $values] {*}[spread $values] \
    [expr {[llength $early] ? [format %.1f [tcl::mathfunc::min {*}$early]] : "-"}] \
    [expr {[llength $late] ? [format %.1f [tcl::mathfunc::max {*}$late]] : "-"}]]
}
lappend lines ""
set register_mean [mean [dict get $region_latency all]]

# Skew as the timer sees it, with uncertainty and CRPR
with_output_to_variable skew_text {report_clock_skew -setup -clocks [get_clocks $clock_name] -digits 1}
lappend lines [string trim $skew_text]
with_output_to_variable skew_text {report_clock_skew -hold -clocks [get_clocks $clock_name] -digits 1}
lappend lines [string trim $skew_text]
lappend lines ""

# Depth
lappend lines "Buffer levels from the port to each register"
lappend lines [format "%-7s %9s %7s %9s %8s %8s" levels registers gated ungated "lat min" "lat max"]
set depth [dict create]
foreach record $registers {
  lassign $record name pin level gate after_gate early late latency
  dict lappend depth $level [list [expr {$gate ne "none"}] $latency]
}
foreach level [lsort -integer [dict keys $depth]] {
  set entries [dict get $depth $level]
  set gated [llength [lsearch -all -index 0 $entries 1]]
  set latencies [lmap entry $entries {lindex $entry 1}]
  lappend lines [format "%-7d %9d %7d %9d %8.1f %8.1f" $level [llength $entries] $gated [expr {[llength $entries] - $gated}] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}
lappend lines ""

# Clock gates
# Levels above a gate are buffers from the port to its CLK pin; levels
# below are buffers from GCLK to the registers behind it.
lappend lines "Clock gates ([dict size $gates]) and the registers behind each"
set region_width [expr {$outline eq "L" ? 5 : 6}]
lappend lines [format "%-48s %7s %7s %-${region_width}s %5s %7s %8s %6s %8s %8s %8s %8s" \
  gate x y $region_heading above "at CLK" registers below min mean max spread]
set behind [dict create none {}]
foreach record $registers {
  lassign $record name pin level gate after_gate early late latency
  dict lappend behind $gate [list $after_gate $latency]
}
foreach gate [lsort [dict keys $gates]] {
  lassign [dict get $gates $gate] level upper_gate
  lassign [inst_center [$block findInst $gate]] x y
  lassign [arrivals $gate/CLK] early late
  set entries [expr {[dict exists $behind $gate] ? [dict get $behind $gate] : {}}]
  set below [lmap entry $entries {lindex $entry 0}]
  set latencies [lmap entry $entries {lindex $entry 1}]
  set below_text -
  if {[llength $below]} {
    set below_text "[tcl::mathfunc::min {*}$below]-[tcl::mathfunc::max {*}$below]"
  }
  lappend lines [format "%-48s %7.2f %7.2f %-${region_width}s %5d %7.1f %8d %6s %8s %8s %8s %8s" \
    [sta_name $gate] $x $y [lindex [regions $x $y] 0] $level [expr {($early + $late) / 2.0}] [llength $entries] $below_text \
    {*}[spread $latencies]]
  if {$upper_gate ne "none"} {
    lappend lines "  behind [sta_name $upper_gate]"
  }
}
set ungated [lmap entry [dict get $behind none] {lindex $entry 1}]
lappend lines [format "%-48s %7s %7s %-${region_width}s %5s %7s %8d %6s %8s %8s %8s %8s" \
  "(no gate)" - - - - - [llength $ungated] - {*}[spread $ungated]]
lappend lines ""

# RAM clock pins
lappend lines "RAM clock pins"
lappend lines [format "%-28s %7s %7s %7s %8s %8s %10s %6s" pin x y levels early late latency offset]
foreach record [lsort -index 0 $rams] {
  lassign $record name pin level gate after_gate early late latency x y
  lappend lines [format "%-28s %7.2f %7.2f %7d %8.1f %8.1f %10.1f %+6.1f" [sta_name $name/$pin] $x $y $level $early $late $latency \
    [expr {$latency - $register_mean}]]
}
lappend lines "offset: from the mean of the registers"
lappend lines ""

# Cells and wire
# A routed net counts its drawn wire. An unrouted one counts the half
# perimeter of its pins, which is a floor on the wire it will get.
set cell_counts [dict create]
foreach inst $tree_cells {
  dict incr cell_counts [[$inst getMaster] getName]
}
lappend lines "Tree cells: [llength $tree_cells] ([expr {[llength $tree_cells] - [dict size $gates]}] buffers and inverters, [dict size $gates] clock gates), $other_loads other loads on clock nets"
foreach master [lsort [dict keys $cell_counts]] {
  lappend lines [format "  %-24s %5d" $master [dict get $cell_counts $master]]
}
set drawn 0.0
set half_perimeter 0.0
set routed_nets 0
foreach net $tree_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set drawn [expr {$drawn + [$wire getLength] / double($microns)}]
    incr routed_nets
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1} {
    set half_perimeter [expr {$half_perimeter + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
  }
}
lappend lines [format "Clock nets: %d, routed %d, drawn wire %.1f um, half perimeter %.1f um" \
  [llength $tree_nets] $routed_nets $drawn $half_perimeter]
lappend lines ""

# Worst setup path and the tree above both of its registers
proc clock_stages {cell_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set net ""
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      set net [$iterm getNet]
      set stages [list [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[inst_center $inst]]]
      break
    }
  }
  if {$net eq ""} {
    return {}
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set stages [linsert $stages 0 [list [$inst getName]/[[$driver getMTerm] getName] \
      [[$inst getMaster] getName] {*}[inst_center $inst]]]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $stages
}

set path_end [lindex [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 1] 0]
if {$path_end eq ""} {
  error "no setup path of $clock_name found"
}
proc path_side {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}
set launch [path_side [get_property $path_end startpoint]]
set capture [path_side [get_property $path_end endpoint]]
lappend lines [format "Worst setup path: %s to %s, slack %.1f ps" $launch $capture [get_property $path_end slack]]
set launch_stages [clock_stages $launch]
set capture_stages [clock_stages $capture]
set shared 0
while {$shared < [llength $launch_stages] && $shared < [llength $capture_stages]
       && [lindex $launch_stages $shared 0] eq [lindex $capture_stages $shared 0]} {
  incr shared
}
foreach side {launch capture} {
  lappend lines "$side side (stage, cell, x, y, early and late arrival at its output; * shared with the other side)"
  foreach stage [set ${side}_stages] {
    lassign $stage pin master x y
    lassign [arrivals $pin] early late
    set mark [expr {[lsearch -exact -index 0 [lrange $launch_stages 0 [expr {$shared - 1}]] $pin] >= 0 ? "*" : " "}]
    lappend lines [format "  %s %-52s %-22s %7.2f %7.2f %8.1f %8.1f" $mark [sta_name $pin] $master $x $y $early $late]
  }
}
with_output_to_variable path_text {report_checks -path_delay max -path_group $clock_name -format full_clock_expanded -digits 1}
lappend lines $path_text

# The report is written whole or not at all
file mkdir $out_dir
set report $out_dir/tree_$tag.txt
set partial $report.[pid]
set stream [open $partial w]
puts $stream [join $lines \n]
close $stream
file rename -force $partial $report
puts "written: $report"
