# Reference pins of the port budgets on the routed layout, at every corner at once

# Layout at all three corners
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $::env(REFERENCE_LIBS) $corner] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(REFERENCE_NETLIST)
link_design $::env(REFERENCE_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(REFERENCE_SPEF)
}

# The mode's constraints, with the tree built
# With every corner loaded, the budget helper takes the register nearest
# the mean clock arrival at all of them, so one pin serves each corner.
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set result [open $::env(REFERENCE_OUT) w]
foreach clock {core_clk ring_clk} {
  set words [at_mean_arrival $clock]
  set pin [get_full_name [lindex $words 3]]
  set line "$clock $pin"
  foreach corner $corners {
    append line [format " %s %.1f" $corner [mean_clock_arrival $clock $corner]]
  }
  puts $result $line
  puts $line
}
close $result
