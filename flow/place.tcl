# Placement at the slow corner with the functional clock

set results_dir $::env(RESULTS_DIR)
read_db $results_dir/2_2_scan.odb
source [file dirname [info script]]/setup.tcl

# Constraints
# Every object that the constraints name must exist, or the stage stops.
# Unconstrained endpoints are listed for the record. The list also holds
# endpoints bounded only by set_max_delay from an unclocked port (the reset
# synchronizers), which the sign-off's constrained check judges.
log_begin $results_dir/3_place_sdc.log
read_sdc $::env(FUNC_SDC)
log_end
set sdc_log [open $results_dir/3_place_sdc.log]
set sdc_warnings [regexp -all -line {^\[WARNING} [read $sdc_log]]
close $sdc_log
if {$sdc_warnings > 0} {
  error "constraints: $sdc_warnings warnings while reading them, see 3_place_sdc.log"
}
check_setup -verbose -unconstrained_endpoints > $results_dir/3_place_unconstrained.rpt

# SLVT stays out of placement repair, so that the tree and timing repair have
# the whole SLVT allowance
set_dont_use $slvt_cells

# Port buffers
# Every switching port gets its own buffer, so that the outside driver and
# load see one known pin. The test pins under case analysis already have
# their trees from the scan stage.
buffer_ports -inputs -outputs

# Spare cells
# The islands are fixed before global placement, so that the logic is
# spread around them rather than pushed aside by legalisation.
source [file dirname [info script]]/spares.tcl

set density 0.6

global_placement -density $density

estimate_parasitics -placement
repair_design

global_placement -timing_driven -incremental -density $density

detailed_placement
improve_placement

# The timing-driven pass and the wire-length pass move cells after the first
# repair, so the limits are repaired once more on legal places
estimate_parasitics -placement
repair_design
detailed_placement
cut_channel_reserves
check_placement

# Results
# Setup is worst at the slow corner, where both figures come from
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew capacitance fanout}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# New cells join the supplies
global_connect

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
