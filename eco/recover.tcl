# Leakage recovery on the closed block: cells with setup slack to spare move to slower thresholds

set start $::env(RECOVER_START)
set results $::env(RECOVER_RESULTS)
set reports $results/reports
file mkdir $reports

read_db $start.odb
source [file join [file dirname [info script]] .. flow setup.tcl]

# Parasitics
# The routed block is timed on the SPEF of its own extraction. A swap keeps
# every wire, so the same parasitics hold after each pass. Without a SPEF the
# database is taken as a placement, timed on estimates and ideal clocks,
# which serves only to try the script before the block is routed.
set spef $::env(RECOVER_SPEF)
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
} else {
  set ::clock_tree_built 0
}
read_sdc $::env(FUNC_SDC)
if {$spef eq ""} {
  estimate_parasitics -placement
}

# Margins in ps
# Setup keeps the smaller of its start slack and setup_keep, a margin for
# the difference between this extraction and sign-off's.
set setup_keep 15.0
set hold_keep 5.0
set thresholds [list 250 150 100 70 50 35 25 $setup_keep]

# Timing state
proc worst {side corner} {
  set slack 1e30
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  return $slack
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

proc timing_state {} {
  return [dict create \
    setup [worst max slow] \
    hold_slow [worst min slow] \
    hold_fast [worst min fast] \
    setup_ends [sta::endpoint_violation_count max] \
    hold_ends [sta::endpoint_violation_count min] \
    limits [limit_violations]]
}

# Vt mix by cell count, without filler, decap and taps
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master]
}

proc vt_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![physical_only $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [dict create total $total \
    R [expr {100.0 * [dict get $counts R] / $total}] \
    L [expr {100.0 * [dict get $counts L] / $total}] \
    SL [expr {100.0 * [dict get $counts SL] / $total}]]
}

proc mix_text {mix} {
  return [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" [dict get $mix R] [dict get $mix L] [dict get $mix SL]]
}

set start_state [timing_state]
set start_mix [vt_mix]
set setup_floor [expr {min([dict get $start_state setup], $setup_keep)}]
set hold_floor [expr {min([dict get $start_state hold_slow], [dict get $start_state hold_fast], $hold_keep)}]
puts "start: $start_state"
puts "start mix: [dict get $start_mix total] cells, [mix_text $start_mix]"
puts "floors: setup $setup_floor ps, hold $hold_floor ps"

proc state_ok {state} {
  global start_state setup_floor hold_floor
  return [expr {[dict get $state setup] >= $setup_floor
    && [dict get $state hold_slow] >= $hold_floor
    && [dict get $state hold_fast] >= $hold_floor
    && [dict get $state setup_ends] <= [dict get $start_state setup_ends]
    && [dict get $state hold_ends] <= [dict get $start_state hold_ends]
    && [dict get $state limits] <= [dict get $start_state limits]}]
}

# Candidates
# Every cell with a pin on a clock network stays: flops, clock gates and the
# tree. A twin's input capacitance differs a little, so a swap there would
# move clock arrivals in both modes, and only the functional mode is timed
# here. A twin must have the same footprint, so that placement and wires
# stand.
set db [ord::get_db]
set twins [dict create]
set candidates {}
set held_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[physical_only $master] || ![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set held [$inst isDoNotTouch]
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      set held 1
    }
  }
  if {$held} {
    incr held_cells
    continue
  }
  foreach target {R L} {
    set twin ${base}_ASAP7_75t_$target
    if {$target eq $vt || [dict exists $twins $master,$target]} {
      continue
    }
    set twin_master [$db findMaster $twin]
    set own_master [$inst getMaster]
    set twin_cell [lindex [get_lib_cells -quiet */$twin] 0]
    if {$twin_master eq "NULL" || $twin_cell eq ""
        || [$twin_master getWidth] != [$own_master getWidth] || [$twin_master getHeight] != [$own_master getHeight]} {
      dict set twins $master,$target ""
    } else {
      dict set twins $master,$target $twin_cell
    }
  }
  lappend candidates $cell
}
puts "[llength $candidates] LVT and SLVT cells may move, $held_cells stay on the clock networks or under dont_touch"

proc cell_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

# Cells of this pass near a miss
# The first round takes back the moved cells on failing paths and those that
# drive a net over its limits. A later round also takes back moved cells that
# share a net with a failing path, because a twin's input load can slow a
# neighbouring path that the twin is not on.
proc suspects {moved wide} {
  global setup_floor hold_floor
  set failing {}
  dict for {name entry} $moved {
    if {[cell_slack [lindex $entry 0]] < $setup_floor} {
      lappend failing $name
    }
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    regsub -all {([][])} $pin {\\\1} pin
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
      foreach other [get_pins -quiet -of_objects $net] {
        lappend failing [get_full_name [get_cells -of_objects $other]]
      }
    }
  }
  if {$wide} {
    set ends [concat \
      [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 500 -endpoint_path_count 1] \
      [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 500 -endpoint_path_count 1]]
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
          foreach other [get_pins -quiet -of_objects $net] {
            lappend failing [get_full_name [get_cells -of_objects $other]]
          }
        }
      }
    }
  }
  set found {}
  foreach name [lsort -unique $failing] {
    if {[dict exists $moved $name]} {
      lappend found $name
    }
  }
  return $found
}

# Passes by slack
# Each pass moves every candidate whose worst setup slack is at least the
# threshold, then times both corners. Where a figure is worse than allowed,
# the suspects of the pass go back to their old master, in up to two rounds,
# and the whole pass goes back after that. RVT is tried first for LVT and
# SLVT cells, then LVT for the SLVT cells that are left.
set row_format "%4s  %-4s  %6s  %6s  %10s  %7s  %7s  %7s  %5s  %5s  %5s"
set table [list [format $row_format pass to slack moved "taken back" setup "hold SS" "hold FF" RVT LVT SLVT]]
set pass 0
foreach target {R L} {
  foreach threshold $thresholds {
    set moved [dict create]
    foreach cell $candidates {
      set master [get_property $cell ref_name]
      regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt
      if {$vt eq "R" || $vt eq $target || ($target eq "L" && $vt ne "SL")} {
        continue
      }
      set twin [dict get $twins $master,$target]
      if {$twin ne "" && [cell_slack $cell] >= $threshold} {
        dict set moved [get_full_name $cell] [list $cell [get_property $cell liberty_cell] $twin]
      }
    }
    if {[dict size $moved] == 0} {
      continue
    }
    incr pass
    dict for {name entry} $moved {
      lassign $entry cell old twin
      if {![replace_cell $cell $twin]} {
        error "$name could not take [get_name $twin]"
      }
    }

    set state [timing_state]
    set undone 0
    for {set round 1} {![state_ok $state] && [dict size $moved] > 0} {incr round} {
      set back {}
      if {$round < 3} {
        set back [suspects $moved [expr {$round > 1}]]
      }
      if {![llength $back]} {
        set back [dict keys $moved]
      }
      foreach name $back {
        lassign [dict get $moved $name] cell old twin
        replace_cell $cell $old
        dict unset moved $name
        incr undone
      }
      set state [timing_state]
    }
    if {![state_ok $state]} {
      error "pass $pass left $state after taking back every cell of the pass"
    }

    set mix [vt_mix]
    set row [format $row_format \
      $pass [dict get {R RVT L LVT} $target] ">=[format %.0f $threshold]" [dict size $moved] $undone \
      [format %.1f [dict get $state setup]] [format %.1f [dict get $state hold_slow]] [format %.1f [dict get $state hold_fast]] \
      [format %.1f [dict get $mix R]] [format %.1f [dict get $mix L]] [format %.1f [dict get $mix SL]]]
    lappend table $row
    puts "pass $row"
  }
}

# Record
set end_state [timing_state]
set end_mix [vt_mix]
set handle [open $reports/recover.rpt w]
puts $handle "Leakage recovery of $start.odb, written by eco/recover.tcl"
puts $handle ""
puts $handle "Setup floor $setup_floor ps (slow), hold floor $hold_floor ps (slow and fast)."
puts $handle "Slack in ps, shares in percent of [dict get $end_mix total] cells without filler, decap and taps."
puts $handle ""
puts $handle [join $table \n]
puts $handle ""
puts $handle [format "before: setup %.1f, hold %.1f (SS) %.1f (FF), %d setup and %d hold misses, %d limit violations, %s" \
  [dict get $start_state setup] [dict get $start_state hold_slow] [dict get $start_state hold_fast] \
  [dict get $start_state setup_ends] [dict get $start_state hold_ends] [dict get $start_state limits] [mix_text $start_mix]]
puts $handle [format "after:  setup %.1f, hold %.1f (SS) %.1f (FF), %d setup and %d hold misses, %d limit violations, %s" \
  [dict get $end_state setup] [dict get $end_state hold_slow] [dict get $end_state hold_fast] \
  [dict get $end_state setup_ends] [dict get $end_state hold_ends] [dict get $end_state limits] [mix_text $end_mix]]
close $handle
puts [exec cat $reports/recover.rpt]

foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Recovered database
# A swap keeps footprint and pins, so the wires stand and only the
# database, DEF, netlist and GDS are written again.
write_db $results/recovered.odb
write_def $results/recovered.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[physical_only [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/recovered.v
