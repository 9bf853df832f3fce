# Hand-off views timed as a chip team would read them: kit Liberty, netlist, SPEF and the hand-off SDC, one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Worst paths
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# Figures
set result [open $::env(HANDOFF_OUT) w]
puts $result [format "%s %s setup %.1f hold %.1f setup_tns %.1f hold_tns %.1f" $mode $corner \
  [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
close $result
