# Power grid from the M1/M2 rails to the M9 supply pins

read_db $::env(RESULTS_DIR)/1_floorplan.odb
source [file dirname [info script]]/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps
# The budget is 3% of the supply on each net. Most of the drop lies in the
# rails between M5 straps, in the M2-M5 via stacks and in M6, so M5 and M6
# are dense. M7 to M9 spread the current from the M9 pins. The RAMs draw
# through the M5 straps that cross their M4 supply bars.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The strip between the channel RAMs and the notch (the east edge in the
# rectangle) holds the 256-bit input
# registers of ce_ingest and draws the most current per area, so the M7 and
# M9 straps are shifted to put one pair of each over it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram_east 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ce_ram\d} [$inst getName]]} {
    set ram_east [expr {max($ram_east, [[$inst getBBox] xMax])}]
  }
}
# The wide banks' origins sit on the 48 nm track grid, so the east bank
# ends 18 nm east of the L's east RAM. Its edge is taken down to the 20 nm
# grid, where the L's lies, so that the pairs and the supply pins keep
# release 1.2's places.
if {[info exists ::env(RAM_SET)] && $::env(RAM_SET) eq "wide"} {
  set edge_grid [expr {round(0.02 * $dbu)}]
  set ram_east [expr {$ram_east / $edge_grid * $edge_grid}]
}
set core_west [[$block getCoreArea] xMin]
set notch_edge [expr {0.6 * [[$block getDieArea] xMax] - $core_west}]
# In the rectangle (OUTLINE rect) the strip lies at the east edge of the die
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "rect"} {
  set notch_edge [expr {[[$block getDieArea] xMax] - $core_west}]
}
set strip_middle [expr {double($ram_east + $notch_edge) / 2 / $dbu}]
set core_x [expr {double($core_west) / $dbu}]
proc pair_offset {middle width spacing pitch} {
  global core_x
  return [expr {fmod($middle - $width - $spacing / 2 - $core_x, $pitch)}]
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 \
  -offset [pair_offset $strip_middle 0.544 0.128 10.8]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 \
  -offset [pair_offset $strip_middle 1.6 1.0 21.6]

# Vias
# pdngen packs V6 and V8 cuts closer than the kit's deck allows, so both get
# an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# RAMs
# The RAM supply pins are M4 bars across the whole macro, picked up by the
# core's M5 straps running over it.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters -halo 1.08
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Every supply pin must reach the grid
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_1_pdn.odb
write_def $::env(RESULTS_DIR)/2_1_pdn.def
