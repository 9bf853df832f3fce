# Metal-only ECO: spare cells rewired on the released routed database

set start $::env(ECO_START)
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
read_db $start.odb
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count 4
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# New nets
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Rewiring
# Spares and their tie nets carry dont_touch, which also bars edits, so it
# is lifted for each edit and put back on the spares afterwards.
set touched [dict create]
set spares_used [dict create]
global_route -start_incremental
foreach edit $eco_edits {
  lassign $edit kind inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "ECO edit: no pin $inst_name/$pin or no net $net_name"
  }
  if {[string match spare_* $inst_name]} {
    dict set spares_used $inst_name [$inst isDoNotTouch]
    $inst setDoNotTouch 0
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    dict set touched [$old_net getName] $old_net
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name $net
}
dict for {name held} $spares_used {
  [$block findInst $name] setDoNotTouch $held
}
foreach net [dict values $touched] {
  if {[string match spare_*_tielo [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Only the touched nets lose their wires
set rerouted 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $spares_used] spares used, [dict size $touched] nets touched, $rerouted wires removed"
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO changed the number of cells"
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
check_placement

# Database, DEF and netlist
write_db $out/eco.odb
write_def $out/eco.def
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
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[string match eco_* $name]} {
    report_checks -through [get_nets $name] -path_delay max -format end
  }
}
