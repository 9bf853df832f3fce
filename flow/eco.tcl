# Last timing repair on the routed block, as an incremental route
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
read_db $results/5_fill.odb
source $flow_dir/setup.tcl
set_thread_count 4
set ::clock_tree_built 1

# Constraints and parasitics
# The repair times the extraction of the filled layout that ECO_SPEF names
# (flow/back.mk). The port budgets count from the register nearest the mean
# clock arrival, which the constraints pick as they are read. Read ahead of
# the extraction, they pick it on a layout without wires, and on the
# 1228.8 MHz grade's first layout that pin's fast-corner arrival stood
# 6.5 ps later than the one sign-off picks, so input ports met hold here and
# missed it at sign-off. A grade reads them after the extraction
# (ECO_SDC_ON_PARASITICS=1), as sign-off does; the base keeps the order that
# it was released with.
set sdc_on_parasitics [expr {[info exists ::env(ECO_SDC_ON_PARASITICS)] && $::env(ECO_SDC_ON_PARASITICS) eq "1"}]
if {!$sdc_on_parasitics} {
  read_sdc $::env(FUNC_SDC)
}
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
if {$sdc_on_parasitics} {
  read_sdc $::env(FUNC_SDC)
}
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold margin
# With both corners loaded, the port budgets count from one register's
# clock pin at both, where sign-off takes the pin nearest each corner's own
# mean, and the router's extraction differs from sign-off's. On the layout
# of release 1.1 this session read hold 2.9 ps kinder than sign-off, so hold
# is repaired to 5 ps. With 8 ps the repair added three times the buffers
# and left one port end unrepaired.
set hold_margin 5
# A derivative may ask for more (ECO_HOLD_MARGIN): the closure ECO's own
# route took 4 ps of the 5 ps at FF on release 1.6's derivative.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# Edits only where something misses
with_output_to_variable setup_text {report_worst_slack -max -digits 3}
with_output_to_variable hold_text {report_worst_slack -min -digits 3}
with_output_to_variable limit_text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
regexp {worst slack max (\S+)} $setup_text -> setup_slack
regexp {worst slack min (\S+)} $hold_text -> hold_slack
set misses [expr {$setup_slack < 0 || $hold_slack < $hold_margin || [string match *VIOLATED* $limit_text]}]
puts "ECO input: setup $setup_slack ps, hold $hold_slack ps, limits [expr {[string match *VIOLATED* $limit_text] ? "broken" : "met"}]"

if {$misses} {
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

  # Repair
  # Hold cells come from RVT and LVT only, so they neither add to the SLVT
  # share nor hide their own delay behind a fast threshold. Every cell added
  # costs a rerouted net, so the hook keeps the hold repair to the ends that
  # miss.
  source [file dirname $flow_dir]/tools/hooks/back_eco.tcl
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
  detailed_placement

  # Touched nets lose their wires
  # A net is rerouted where any of its cells was added, resized or moved, or
  # where its pins changed.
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
  puts "ECO: [llength [$block getInsts]] cells, [dict size $touched] nets touched, $rerouted wires removed"
  global_route -end_incremental

  set reports $results/reports
  file mkdir $reports
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt

  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
}

# Further rounds
# A round's route can take back part of the hold margin that its repair
# reached (4 ps of 5 at FF on release 1.6's derivative), so a derivative may
# ask for more rounds (ECO_HOLD_ROUNDS), each timed on the routed wires.
set hold_rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 1}]
for {set round 2} {$round <= $hold_rounds} {incr round} {
  source $flow_dir/eco_round.tcl
  if {!$eco_repaired} {
    break
  }
}

# Final database, DEF and netlist
# Written ahead of extraction, which drops the router's patches. The netlist
# leaves out the cells that carry no signal.
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source $flow_dir/clock_report.tcl

# Threshold mix by cell count, without filler, decap and taps
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr vt_counts $vt
  }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
dict for {vt count} $vt_counts {
  puts [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $vt_total}]]
}
