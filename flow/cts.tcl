# Clock tree synthesis and post-tree repair
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set sdc $::env(FUNC_SDC)
read_db $results/3_place.odb
source $flow_dir/setup.tcl
set_thread_count 4
read_sdc $sdc

# RAM clock pins
# The tree builder puts the RAMs on the tree like registers but cannot bring
# their pins, which face channels without rows, in line with them, and
# leaves them late at a high slew. Taking the pins off before the tree is no
# cure either, since the builder then balanced the registers far worse (110
# against 24 ps on one placement). So the tree is built with the RAMs, and
# each RAM pin is moved to a buffer of its own afterwards. The registers
# that share its clock net are noted here.
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set ram_clocks {}
set clock_registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $clock_registers [$net getName]]} {
      set registers {}
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if {[[$sink_inst getMaster] isBlock]} {
          continue
        }
        set sink_pin [get_pins -quiet [$sink_inst getName]/[[$sink getMTerm] getName]]
        if {$sink_pin ne "" && [get_property $sink_pin is_register_clock]} {
          lappend registers [list [$sink_inst getName] [[$sink getMTerm] getName]]
        }
      }
      dict set clock_registers [$net getName] $registers
    }
    lappend ram_clocks [list $iterm [$net getName]]
  }
}

# Clock gates
# Synthesis leaves each gate as the RTL's ICGx1, which then drives a whole
# subtree of 16 to 1,548 registers through one more buffer. Each gate is
# swapped for the x4 cell in the tree's threshold, which took 24 ps off the
# tree's latency on the placement of release 1.0.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates resized: $gates"
detailed_placement

# Tree
# Clock wires are estimated on M5 (setup), where the trunks are routed. The
# tree stays in LVT. SLVT took another 29 ps off its latency in a trial, but
# added 0.17 mW of leakage at SS and 0.2 mW of clock power at TT. Clusters
# of up to 32 sinks over 60 um need fewer leaf buffers, and keep more
# neighbouring registers on one leaf. The router's own bounds on skew and
# slew come from its hook.
source [file dirname $flow_dir]/tools/hooks/back_cts.tcl
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_size 32 \
  -sink_clustering_max_diameter 60 \
  {*}$tree_bounds

# Hang the RAMs on the tree
# Each RAM pin leaves the leaf that the builder gave it, and a buffer that
# only drove RAM pins goes with it. The RAM gets a buffer of its own, so the
# 25 fF pin loads no register leaf, fed like the leaf buffer nearest to the
# pin. Legalizing puts that buffer up to 30 um from the pin, so a RAM still
# later than the mean of its registers at the fast corner is fed one level
# further up, at most twice. An early RAM costs a little of its input setup,
# where there is plenty, and saves hold buffers on its 50 ps hold time.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_input {inst} {
  if {$inst eq "" || ![get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
    return ""
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return ""
}

foreach entry $ram_clocks {
  set net [[lindex $entry 0] getNet]
  [lindex $entry 0] disconnect
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    set upper [buffer_input $driver]
    if {$upper eq ""} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

set block [ord::get_db_block]
set ram_buffers {}
set index 0
foreach entry $ram_clocks {
  lassign $entry iterm net_name
  lassign [location $iterm] ram_x ram_y
  set nearest ""
  set best_distance inf
  foreach register [dict get $clock_registers $net_name] {
    lassign $register register_name pin_name
    set leaf [net_driver [[[$block findInst $register_name] findITerm $pin_name] getNet]]
    if {[buffer_input $leaf] eq ""} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    $iterm connect [$block findNet $net_name]
    continue
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] ram_clock_buffer_$index]
  set net [odb::dbNet_create $block ram_clock_$index]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect [buffer_input $nearest]
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr {int($ram_x)}] [expr {int($ram_y)}]
  $buffer setPlacementStatus PLACED
  lappend ram_buffers [list $buffer $iterm $net_name]
  incr index
}
foreach entry $ram_clocks {
  set iterm [lindex $entry 0]
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName] has no clock after the tree"
  }
}
detailed_placement

# Early arrival at the fast corner, against the registers' mean
proc early_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise
}
estimate_parasitics -placement
set register_mean [dict create]
dict for {net_name registers} $clock_registers {
  set arrivals {}
  foreach register $registers {
    lassign $register register_name pin_name
    lappend arrivals [early_arrival [[$block findInst $register_name] findITerm $pin_name]]
  }
  dict set register_mean $net_name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $ram_buffers {
    lassign $entry buffer iterm net_name
    set offset [expr {[early_arrival $iterm] - [dict get $register_mean $net_name]}]
    puts [format "%s: %+.1f ps from its registers" [[$iterm getInst] getName] $offset]
    set input [buffer_input $buffer]
    set upper [buffer_input [net_driver $input]]
    if {$offset <= 0 || $upper eq ""} {
      continue
    }
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin disconnect
        $buffer_pin connect $upper
      }
    }
    incr moved
  }
  if {!$moved} {
    break
  }
}
global_connect
detailed_placement

# Timing against the built tree
# The SDC budgets the ports from the mean clock arrival at the registers,
# which only exists once the tree does, so it is read again now.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Hold cells come from RVT and LVT only, so they neither add to the SLVT
# share nor hide their own delay behind a fast threshold. Hold is repaired
# to 0 here, where the wires are estimates, and only at ends that miss it
# (hook). Routing and the ECO on extracted wires repair what the wires
# change.
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -setup -setup_margin 10
set after_setup [llength [[ord::get_db_block] getInsts]]
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 0 {*}$cts_hold_options
set after_hold [llength [[ord::get_db_block] getInsts]]
detailed_placement
check_placement

# Reports
puts "cell count change in setup repair: [expr {$after_setup - $before}]"
puts "cells added by hold repair: [expr {$after_hold - $after_setup}]"
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_tns
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_design_area
source $flow_dir/clock_report.tcl

write_db $results/4_cts.odb
write_def $results/4_cts.def
