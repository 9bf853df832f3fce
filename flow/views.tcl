# Hand-off views of the block, one kind of view in each session

set view $::env(VIEW)
set output $::env(VIEW_OUT)
if {$view ni {abstract parasitics liberty}} {
  error "unknown view '$view'"
}

# Layout
# The DEF is read rather than the database, so that any OpenROAD build can
# write the views.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
if {$view eq "liberty"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}
read_def $::env(VIEW_DEF)

# Abstract
# Shapes are written as drawn, without bloating, because a grown wire end
# closes the gap between a pin and the notch edge. The abstract takes the
# whole bounding box as the block, the notch too, so flow/lef_outline.py
# cuts it to the L and closes the inside afterwards.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_factor 0 $output
}

# Parasitics
# The kit's via resistances are given only to the placement estimates
# (set_layer_rc in its RC script), and the extraction rules have none, so
# vias would count as shorts. They are set on the cut layers first.
if {$view eq "parasitics"} {
  if {[info exists ::env(VIEW_VIA_RC)]} {
    set rc_script [read [open $::env(VIEW_VIA_RC)]]
    set vias [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_script]
    if {![llength $vias]} {
      error "$::env(VIEW_VIA_RC) gives no via resistance"
    }
    foreach {line layer kilohms} $vias {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      puts "via $layer: [expr {$kilohms * 1000.0}] ohm"
    }
  }
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $output
}

# Timing model
# One corner is loaded in each session, so that every model carries its own
# corner's clock-to-output. The constraints are the hand-off copy without
# set_driving_cell, because the model would otherwise count the clock port's
# driver into every arc.
if {$view eq "liberty"} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name $::env(VIEW_TOP)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_TOP) $output
}
