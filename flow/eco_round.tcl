# One more round of hold repair on the routed ECO layout, sourced by
# flow/eco.tcl. Sets eco_repaired to 1 when it changed the layout.

# Timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco_round.spef
read_spef -corner slow $results/6_eco_round.spef
read_spef -corner fast $results/6_eco_round.spef
if {$sdc_on_parasitics} {
  read_sdc $::env(FUNC_SDC)
}
with_output_to_variable hold_text {report_worst_slack -min -digits 3}
regexp {worst slack min (\S+)} $hold_text -> hold_slack
puts "ECO round $round input: hold $hold_slack ps against $hold_margin ps"
set eco_repaired 0
if {$hold_slack >= $hold_margin} {
  return
}

# State before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

remove_fillers
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_pins $net]
  }
}

# Hold only, on the ends that miss
source [file dirname $flow_dir]/tools/hooks/back_eco.tcl
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
detailed_placement

# Touched nets lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO round $round: [llength [$block getInsts]] cells, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental

set reports $results/reports
file mkdir $reports
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/eco_round${round}_drc.rpt \
  -verbose 1
check_antennas -report_file $reports/eco_round${round}_antenna.rpt

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
set eco_repaired 1
