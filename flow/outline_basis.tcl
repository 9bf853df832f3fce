# Outline basis: standard-cell area of the scan netlist at RTL freeze
#
# Every flop is counted at the area of its scan twin, and the RAMs are
# counted from each design by the floorplan. It measured the frozen RTL's
# synthesis (8654.8 um2), and flow/flow.mk keeps that figure, since the RTL
# has changed since. The build runs it up to commit 4552400.

source [file dirname [info script]]/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design lomnica_pucch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_master_of [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$cell_area <= 0} {
  error "no standard cells in $::env(SYNTH_NETLIST)"
}

set out [open $::env(OUTLINE_BASIS).tmp w]
puts $out [format "cells_um2 %.1f" $cell_area]
close $out
file rename -force $::env(OUTLINE_BASIS).tmp $::env(OUTLINE_BASIS)
puts [format "Outline basis: %.1f um2 of scan netlist cells" $cell_area]
