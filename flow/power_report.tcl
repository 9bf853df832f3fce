# Power by group on the extracted layout, one corner: the clock tree's share and leakage

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Groups
# Activity is the timer's default except on clock nets, so only the clock
# group and leakage are figures of the workload.
set report $::env(POWER_OUT).rpt
report_power -digits 6 > $report
set groups {}
foreach line [split [read [open $report]] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    error "no $group line in $report"
  }
}

set result [open $::env(POWER_OUT) w]
lassign [dict get $groups Clock] internal switching leakage total
puts $result [format "%s clock_tree_mw %.3f clock_tree_leakage_uw %.2f" $::env(POWER_CORNER) [expr {$total * 1e3}] [expr {$leakage * 1e6}]]
set cells_leakage [expr {[lindex [dict get $groups Total] 2] - [lindex [dict get $groups Macro] 2]}]
puts $result [format "%s leakage_mw %.4f cell_leakage_mw %.4f ram_leakage_mw %.4f" $::env(POWER_CORNER) \
  [expr {[lindex [dict get $groups Total] 2] * 1e3}] [expr {$cells_leakage * 1e3}] [expr {[lindex [dict get $groups Macro] 2] * 1e3}]]
close $result
