# Worst slack by path group on a layout's hand-off views, one corner and one check a session

foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GROUP_NETLIST)
link_design $::env(GROUP_TOP)
read_spef $::env(GROUP_SPEF)
read_sdc $::env(GROUP_SDC)

set delay [expr {$::env(GROUP_CHECK) eq "setup" ? "max" : "min"}]
set rams [get_cells *u_macro]
set units {u_lanes u_apply u_ldl u_norm u_idft u_rob u_framer u_seq u_re_ingest u_ce_ingest u_ring}

# Groups
# Ports and RAMs first, then register paths by the unit that ends them
set groups [list \
  "inputs to registers" [list -from [all_inputs] -to [all_registers]] \
  "registers to outputs" [list -from [all_registers] -to [all_outputs]] \
  "RAM reads" [list -from $rams] \
  "RAM writes" [list -to $rams]]
foreach unit $units {
  lappend groups "registers into $unit" [list -from [all_registers] -to [get_cells $unit.*]]
}

set result [open $::env(GROUP_OUT) w]
puts $result [format "%-32s %10s  %s" "group ($::env(GROUP_CHECK), $::env(GROUP_CORNER))" "slack (ps)" "worst path"]
foreach {name selection} $groups {
  set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $result [format "%-32s %10s" $name "none"]
    continue
  }
  set end [lindex $ends 0]
  puts $result [format "%-32s %10.1f  %s to %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $result
