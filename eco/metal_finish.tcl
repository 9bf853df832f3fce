# Metal-only ECO, last step: the spliced layout checked, written and timed

set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
source [file join [file dirname [info script]] .. flow setup.tcl]
read_def $out/eco.def
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
check_placement

# Design rules around every rerouted net
set block [ord::get_db_block]
set checked 0
set handle [open $out/plan.tcl]
set plan [read $handle]
close $handle
eval $plan
set names [concat $route_nets [lmap entry $anchor_nets {lindex $entry 0}]]
file delete -force $reports/drc
file mkdir $reports/drc
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set margin 1000
  drt::check_drc -box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] -output_file $reports/drc/[string map {/ _} $name].rpt
  incr checked
}
set violations 0
foreach report [glob -nocomplain $reports/drc/*.rpt] {
  set handle [open $report]
  incr violations [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "ECO: design rules checked around $checked nets, $violations violations"

# Database, DEF and netlist
write_db $out/eco.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/eco.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach name $names {
  if {[string match $::env(ECO_PREFIX)_* $name]} {
    report_checks -through [get_nets $name] -path_delay max -format end
  }
}
