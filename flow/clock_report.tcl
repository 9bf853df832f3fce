# Clock latency and skew at registers and RAM clock pins, per clock and corner

# Standalone use
# A stage script sources this with its design loaded and timed. Run alone,
# it loads CLOCK_REPORT_DB and times it on the wires it has.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CLOCK_REPORT_DB)
  source [file join [file dirname [info script]] setup.tcl]
  set_thread_count 4
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(CLOCK_REPORT_DB)] clock_report.spef]
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

# Latency of one pin
# The mean of the early and late arrival of the rising edge, in ps, or an
# empty string where the pin sees no rising edge of the clock.
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

puts [format "%-10s %-6s %7s %8s %8s %8s %8s" clock corner sinks min mean max skew]
foreach clock [all_clocks] {
  set register_pins {}
  set macro_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  foreach corner {slow fast} {
    set latencies {}
    foreach pin $register_pins {
      set latency [clock_pin_latency $pin $clock $corner]
      if {$latency ne ""} {
        lappend latencies $latency
      }
    }
    if {![llength $latencies]} {
      puts [format "%-10s %-6s %7d" [get_name $clock] $corner 0]
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "%-10s %-6s %7d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $corner \
      [llength $latencies] $low $mean $high [expr {$high - $low}]]
    foreach pin $macro_pins {
      set latency [clock_pin_latency $pin $clock $corner]
      if {$latency eq ""} {
        puts [format "  %-40s no clock" [get_full_name $pin]]
      } else {
        puts [format "  %-40s %8.1f  %+6.1f from the register mean" [get_full_name $pin] $latency [expr {$latency - $mean}]]
      }
    }
  }
}
