# Outline, RAM placement, pins and taps
#
# OUTLINE names the outline: the L (the default, releases 1.2 to 1.4) or
# rect, the 3:2 rectangle of the derivative for an SoC that places the
# channel estimator beside the block's east edge (doc/plan.rst, rectangular
# derivative). Both are sized by the same rule from the same basis.

source [file dirname [info script]]/setup.tcl

set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "L"}]
if {$outline ni {L rect}} {
  error "unknown outline '$outline' (L or rect)"
}

read_verilog $::env(SYNTH_NETLIST)
link_design lomnica_pucch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Sizing
# Cells come from the outline basis, the RAMs from this design, so that a
# design with another RAM set is sized with its own RAMs.
set cell_area [outline_basis_cells]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "Outline basis: cells %.1f um2 (scan netlist at RTL freeze), RAMs %.1f um2" $cell_area $macro_area]

# Die and core
set core_margin 1.08
lassign [outline_size $outline [expr {$cell_area + $macro_area}]] die_width die_height core_l_area
# The rectangle has no notch: its corner stands at the die's corner
set notch_x [expr {$outline eq "L" ? 0.6 * $die_width : $die_width}]
set notch_y [expr {$outline eq "L" ? 0.5 * $die_height : $die_height}]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$die_width - $core_margin}]
set y1 [expr {$die_height - $core_margin}]
set xn [expr {$notch_x - $core_margin}]
set yn [expr {$notch_y - $core_margin}]

if {$outline eq "L"} {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
} else {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x0 $y0 $x1 $y1]
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$outline eq "L"} {
  puts [format "Die %.2f x %.2f um, notch %.2f x %.2f um" $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
  puts [format "L core %.1f um2, utilization %.1f%%" $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
} else {
  puts [format "Die %.2f x %.2f um (%.1f um2), rectangle" $die_width $die_height [expr {$die_width * $die_height}]]
  puts [format "Rectangle core %.1f um2, utilization %.1f%%" $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
}

# RAMs by name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_(re|ce|rob)_ram(\d)} [$inst getName] -> kind index]} {
    error "RAM [$inst getName] belongs to no group of the floorplan"
  }
  set rams($kind,$index) $inst
}
# The wide set has each channel bank in one 256x256 macro and the reorder
# buffer in one 256x128 macro
set group_counts {re 2 ce 4 rob 2}
if {$ram_set eq "wide"} {
  if {$outline ne "L"} {
    error "the wide RAM set is planned in the L only"
  }
  set group_counts {re 2 ce 2 rob 1}
}
foreach {kind count} $group_counts {
  if {[llength [array names rams $kind,*]] != $count} {
    error "expected $count RAMs u_${kind}_ram*, found [llength [array names rams $kind,*]]"
  }
}

# RAM columns
# Every fakeram has its pins on its west edge. Each group stands as pairs
# facing a shared channel: the west RAM mirrored (pins east), the east one
# as drawn (pins west). A pair's backs carry no pins.
set ce_height [um [[$rams(ce,0) getMaster] getHeight]]
set re_height [um [[$rams(re,0) getMaster] getHeight]]
set rob_height [um [[$rams(rob,0) getMaster] getHeight]]
set channel 10.0
set strip 10.0
set halo 1.08

proc place_ram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Origins go on the 48 nm grid, so that the M4 pins land on tracks
proc place_pair {west east x y {gap ""}} {
  global channel
  if {$gap eq ""} {
    set gap $channel
  }
  set ram_width [um [[$west getMaster] getWidth]]
  set x [expr {floor($x / 0.048) * 0.048}]
  set y [expr {floor($y / 0.048) * 0.048}]
  place_ram $west $x $y MY
  place_ram $east [expr {ceil(($x + $ram_width + $gap) / 0.048) * 0.048}] $y R0
}

proc pair_width {inst {gap ""}} {
  global channel
  if {$gap eq ""} {
    set gap $channel
  }
  return [expr {2 * [um [[$inst getMaster] getWidth]] + $gap + 0.048}]
}
set pair_width [pair_width $rams(re,0)]

# Channel RAMs: upper leg, against the top edge, ce_ingest strip at the notch
# In the rectangle they take the northeast corner, against the top edge,
# with the ce_ingest strip at the east edge, which faces the estimator.
set ce_top [expr {$y1 - $ce_height}]
set ce_east_pair [expr {$xn - $strip - $pair_width}]
if {$outline eq "rect"} {
  set ce_east_pair [expr {$x1 - $strip - $pair_width}]
}
# The two pairs stand back to back with one halo between them, since the
# macros' M4 shapes at touching edges break the M4 spacing rule.
set ce_west_pair [expr {$ce_east_pair - $pair_width - $halo}]
if {$ram_set eq ""} {
  place_pair $rams(ce,2) $rams(ce,3) $ce_east_pair $ce_top
  place_pair $rams(ce,0) $rams(ce,1) $ce_west_pair $ce_top
} else {
  # The two wide banks face one channel of twice the width, since each
  # carries twice a 256x128 macro's pins along the same 84 um.
  set ce_channel 20.0
  set ce_west_pair [expr {$xn - $strip - [pair_width $rams(ce,0) $ce_channel]}]
  place_pair $rams(ce,0) $rams(ce,1) $ce_west_pair $ce_top $ce_channel
}

# RE RAMs: lower leg, in the southwest corner
# re_* arrives on M6 over the west RAM, so re_ingest sits in the channel and
# needs no strip of its own.
set re_pair [expr {$x0 + 0.048}]
place_pair $rams(re,0) $rams(re,1) $re_pair [expr {$y0 + 0.048}]
if {$y0 + $re_height + $halo > $ce_top && $re_pair + $pair_width + $halo > $ce_west_pair} {
  error "RE and channel RAM columns overlap: widen the outline"
}

# Reorder RAMs: under the notch against its lower edge, IDFT and framer below
# In the rectangle the channel RAMs' channels open south, so the reorder
# pair stands in the southeast corner, against the bottom and east edges,
# its channel opening north into the band under the channel RAMs.
if {$ram_set eq "wide"} {
  # The wide reorder RAM is as tall as the lower leg, so it stands against
  # the east edge with its pins facing west, towards the IDFT and framer.
  set rob_width [um [[$rams(rob,0) getMaster] getWidth]]
  place_ram $rams(rob,0) [expr {floor(($x1 - $rob_width) / 0.048) * 0.048}] [expr {ceil($y0 / 0.048) * 0.048}] R0
  if {[um [[$rams(rob,0) getBBox] yMax]] > $yn} {
    error "the reorder RAM reaches into the notch"
  }
} elseif {$outline eq "L"} {
  set rob_top [expr {$yn - $rob_height}]
  set rob_pair [expr {($xn + $x1 - $pair_width) / 2.0}]
  place_pair $rams(rob,0) $rams(rob,1) $rob_pair $rob_top
} else {
  set rob_pair [expr {$x1 - $pair_width - 0.048}]
  place_pair $rams(rob,0) $rams(rob,1) $rob_pair [expr {$y0 + 0.048}]
  if {$y0 + 0.048 + $rob_height + $halo > $ce_top} {
    error "reorder and channel RAMs overlap: widen the outline"
  }
}

# Rows, end caps and taps
# Rows keep a halo of 1.08 um from every RAM. Every row piece gets a tap at
# each end, so the short rows in the channels are covered.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Channel reserve
# Each channel gets at most 60% of cells at placement, which leaves room for
# about five hold buffers on every RAM input (the RAMs need 50 ps of hold).
# The reserve stops short of the end caps, which a blockage must not cover.
set tap_width [um [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
set reserve_edge [expr {$halo + 2 * $tap_width}]
# The wide banks' channel has no reserve. With one, the placer left it
# empty and stacked the 512 read registers and their hold buffers below its
# mouth, the die's tightest spot (run 29).
if {$ram_set eq "wide"} {
  set channel_pairs [list $rams(re,0) $rams(re,1)]
} else {
  set channel_pairs [list $rams(ce,0) $rams(ce,1) $rams(ce,2) $rams(ce,3) $rams(re,0) $rams(re,1) $rams(rob,0) $rams(rob,1)]
}
foreach {west east} $channel_pairs {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set region [list \
    [expr {[um [$west_box xMax]] + $reserve_edge}] [um [$west_box yMin]] \
    [expr {[um [$east_box xMin]] - $reserve_edge}] [um [$west_box yMax]]]
  create_blockage -region $region -max_density 60
}

# Pins
# ce_* faces the channel estimator across the notch's west-facing edge. The
# router counts the notch as an obstruction, so these pins stand back two M4
# pitches from the edge. Everything else goes to the outer edges.
set pin_length 0.084
proc m4_track {y} {
  return [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
}
proc m6_track {y} {
  return [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
}
set ce_pins {}
foreach port [get_ports ce_*] {
  lappend ce_pins [get_name $port]
}
set ce_pins [lsort -dictionary $ce_pins]
# In the rectangle ce_* stands at the east edge, in its upper half, beside
# the channel RAMs and facing the estimator.
set ce_first [expr {$outline eq "L" ? $notch_y + 2.0 : $die_height / 2 + 2.0}]
set ce_step [expr {floor(($die_height - 2.0 - $ce_first) / [llength $ce_pins] / 0.048) * 0.048}]
set ce_x [expr {$notch_x - 2 * 0.048 - $pin_length / 2}]
if {$outline eq "rect"} {
  set ce_x [expr {$die_width - $pin_length / 2}]
}
set y $ce_first
foreach pin $ce_pins {
  place_pin -pin_name $pin -layer M4 -location [list $ce_x [m4_track $y]]
  set y [expr {$y + $ce_step}]
}

# The core clock enters at the middle of the west edge, on M6 like the
# other west pins, which pass over the RE RAM beside them
# In the rectangle the middle of the west edge lies beside the RE RAMs, so
# the clock enters just above them, between re_* and ring_* as in the L.
set re_end [expr {$y0 + $re_height}]
set clock_y [expr {$outline eq "L" ? $die_height / 2 : $re_end + 2.0}]
place_pin -pin_name core_clk -layer M6 -location [list [expr {$pin_length / 2}] [m6_track $clock_y]]

set ring_end [expr {$re_end + 40.0}]
set_io_pin_constraint -pin_names [get_ports {re_* core_rst_n}] -region left:2-$re_end
set_io_pin_constraint -pin_names [get_ports ring_*] -region left:[expr {$re_end + 4}]-$ring_end
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region left:[expr {$ring_end + 2}]-[expr {$die_height - 2}]
# out_* leaves the south edge below the notch in the L, and in the
# rectangle along the south edge west of the reorder RAMs, beside the
# framer, over 100 um, about the L's span (99.68 um)
if {$outline eq "L"} {
  set_io_pin_constraint -pin_names [get_ports out_*] -region bottom:[expr {$notch_x + 2}]-[expr {$die_width - 2}]
} else {
  set out_end [expr {$rob_pair - 2.0}]
  set out_start [expr {$out_end - 100.0}]
  set_io_pin_constraint -pin_names [get_ports out_*] -region bottom:$out_start-$out_end
}
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Pins of another grade
# A speed grade keeps the pins of the base, so that an SoC can take either
# grade without a change to its floorplan. The pin placer follows the
# netlist, so each signal pin is given the layer, shape and status that it
# has in the base's floorplan (PIN_PLACES_DEF), to the database unit.
if {[info exists ::env(PIN_PLACES_DEF)] && $::env(PIN_PLACES_DEF) ne ""} {
  set pin_block [ord::get_db_block]
  set pin_tech [ord::get_db_tech]
  set def_file [open $::env(PIN_PLACES_DEF)]
  set def_text [read $def_file]
  close $def_file
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pins_text]} {
    error "$::env(PIN_PLACES_DEF) has no PINS section"
  }
  set copied 0
  foreach {entry pin_name body} [regexp -all -inline {\n +- (\S+) (\+ NET [^;]*;)} $pins_text] {
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
            $body -> layer_name x0 y0 x1 y1 status px py]} {
      error "pin $pin_name: no single layer rectangle with a place in $::env(PIN_PLACES_DEF)"
    }
    set bterm [$pin_block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "pin $pin_name of $::env(PIN_PLACES_DEF) is not a port of this netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$pin_tech findLayer $layer_name] \
      [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]
    # DEF writes the database's FIRM as FIXED
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr copied
  }
  set ports [llength [$pin_block getBTerms]]
  if {$copied != $ports} {
    error "copied $copied pins from $::env(PIN_PLACES_DEF), but the netlist has $ports ports"
  }
  puts "pins: $copied copied from $::env(PIN_PLACES_DEF)"
}

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
