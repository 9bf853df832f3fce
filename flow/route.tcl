# Global and detailed routing with repair between them
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
source $flow_dir/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Layers (setup) and their global-route capacity
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# Overflow stops the run here, ahead of hours of detailed routing on a
# congested placement. The congestion report shows where.
set reports $results/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}

# Repair on global routes
set before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set_dont_use $slvt_cells
source [file dirname $flow_dir]/tools/hooks/back_route.tcl
repair_timing -hold -hold_margin 0 {*}$route_hold_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "cells added on global routes: [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
check_placement

# Detailed route
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt \
  -verbose 1
check_antennas -report_file $reports/antenna.rpt

write_db $results/5_route.odb
write_def $results/5_route.def
