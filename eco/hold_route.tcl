# Metal-only ECO, second step: the touched nets routed from M2 up to ECO_TOP around fixed wiring
#
# Every other net becomes special, with its wires as special shapes, so the
# router takes them as fixed and moves none of them. A touched net that
# keeps its old wiring above M5 stays special too, and a temporary net joins
# its new pins to one of its old pins, on which the old wiring lands.

set out $::env(ECO_OUT)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $out/pruned.def
source $out/plan.tcl
set_thread_count $::env(ECO_THREADS)

set block [ord::get_db_block]

# Temporary nets for the nets that keep their wiring
set routed [dict create]
foreach name $route_nets {
  dict set routed $name 1
}
proc move_pin {pin net} {
  lassign $pin inst_name pin_name
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect $net
}

set index 0
foreach entry $anchor_nets {
  lassign $entry name anchors gained
  set temporary [odb::dbNet_create $block eco_anchor_$index]
  foreach pin [concat [lrange $anchors 0 0] $gained] {
    move_pin $pin $temporary
  }
  set anchor_of($index) 0
  dict set routed eco_anchor_$index 1
  incr index
}

# Fixed wiring
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set via_box [$via getBBox]
        set x [expr {[$shape xMin] - [$via_box xMin]}]
        set y [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
          incr shapes
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held [expr {$held}] nets as fixed wiring, $shapes shapes; routing [dict size $routed] nets"

# Routing
# A temporary net lands on a pin of its held net, which the router reports
# as a short and as an M1 patch below the minimum area. Those two are the
# one net once spliced, and every other violation gets a further call,
# which goes on from the wires that are there.
proc real_violations {report owners} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count 0
  set ::crowded {}
  foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    set names [lmap source $sources {string range $source 4 end}]
    set artefact 0
    # Held wiring inside the edge band against the band's blockage: neither
    # is routed here, so only a routed net against the blockage counts
    if {[lsearch -glob $sources obstruction*] >= 0} {
      set artefact 1
      foreach source $sources {
        if {[string match net:* $source] && [dict exists $::routed [string range $source 4 end]]} {
          set artefact 0
        }
      }
    }
    if {[string trim $type] eq "Short" && [llength $names] == 2} {
      lassign $names first second
      if {[dict exists $owners $first] && [dict get $owners $first] eq $second} {
        set artefact 1
      }
      if {[dict exists $owners $second] && [dict get $owners $second] eq $first} {
        set artefact 1
      }
    }
    if {[string trim $type] eq "Min Area" && [llength $names] == 1 && [lindex $names 0] in [dict values $owners]} {
      set artefact 1
    }
    if {!$artefact} {
      incr count
      foreach name $names {
        if {[string match eco_anchor_* $name]} {
          lappend ::crowded $name
        }
      }
    }
  }
  return $count
}

# The abstract keeps every drawn shape in a band along the die's edges, so
# new wires there would change the LEF. The band is blocked on the routing
# layers for this session only; a touched pin in it then fails to route.
set band [expr {round($::env(ECO_EDGE_BAND) * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set def_handle [open $out/pruned.def]
set def_text [read $def_handle]
close $def_handle
if {![regexp {DIEAREA([^;]*);} $def_text - corners]} {
  error "no DIEAREA in $out/pruned.def"
}
set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $corners]
set outline {}
foreach {- x y} $points {
  lappend outline [list $x $y]
}
if {[llength $outline] == 2} {
  lassign $outline low high
  set outline [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
}
set blockages {}
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] ax ay
  lassign [lindex $outline [expr {($i + 1) % $count}]] bx by
  set x0 [expr {max([$die xMin], min($ax, $bx) - $band)}]
  set y0 [expr {max([$die yMin], min($ay, $by) - $band)}]
  set x1 [expr {min([$die xMax], max($ax, $bx) + $band)}]
  set y1 [expr {min([$die yMax], max($ay, $by) + $band)}]
  for {set level 2} {$level <= $::env(ECO_TOP)} {incr level} {
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] $x0 $y0 $x1 $y1]
  }
}
puts "held the die's edge band of $::env(ECO_EDGE_BAND) um free: [llength $blockages] blockages on M2 to M$::env(ECO_TOP)"

set owners [dict create]
set index 0
foreach entry $anchor_nets {
  dict set owners eco_anchor_$index [lindex $entry 0]
  incr index
}
set top M$::env(ECO_TOP)
set_routing_layers -signal M2-$top
global_route -verbose
for {set call 1} {$call <= 3} {incr call} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer $top \
    -output_drc $out/reports/route_drc.rpt \
    -verbose 1
  set left [real_violations $out/reports/route_drc.rpt $owners]
  puts "ECO: routing call $call leaves $left violations besides the pin landings of held nets"
  if {$left == 0} {
    break
  }

  # A temporary net that takes part in a violation lands on its held net's
  # next nearest pin instead
  foreach name [lsort -unique $::crowded] {
    set index [string range $name 11 end]
    lassign [lindex $anchor_nets $index] held anchors
    if {$anchor_of($index) + 1 >= [llength $anchors]} {
      continue
    }
    set temporary [$block findNet $name]
    move_pin [lindex $anchors $anchor_of($index)] [$block findNet $held]
    incr anchor_of($index)
    move_pin [lindex $anchors $anchor_of($index)] $temporary
    if {[$temporary getWire] ne "NULL"} {
      odb::dbWire_destroy [$temporary getWire]
    }
    puts "ECO: $name ($held) now lands on [lindex $anchors $anchor_of($index)]"
  }
  global_route -verbose
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_def $out/routed.def
