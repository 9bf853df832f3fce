# Metal-only ECO, first step: spare cells rewired on the released routed database

set start $::env(ECO_START)
set out $::env(ECO_OUT)
read_db $start.odb
source [file join [file dirname [info script]] .. flow setup.tcl]
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Each pin with its bounding box and the number of its metal layer
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string range $layer 1 end]]
  }
  foreach bterm [$net getBTerms] {
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set box [$bterm getBBox]
    lappend pins [list PIN [$bterm getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string range [[$pin_box getTechLayer] getName] 1 end]]
  }
  return $pins
}

# New nets
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Pins of each touched net before the edits
set before [dict create]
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
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && ![dict exists $before [$touched getName]]} {
      dict set before [$touched getName] [pin_list $touched]
    }
  }
}

# Rewiring
# Spares and their tie nets carry dont_touch, which also bars edits, so it
# is lifted for each edit and put back afterwards. Wires stay as they are:
# the next step decides which of them to keep.
set spares_used [dict create]
foreach edit $eco_edits {
  lassign $edit kind inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {[string match spare_* $inst_name]} {
    if {![dict exists $spares_used $inst_name]} {
      dict set spares_used $inst_name [$inst isDoNotTouch]
    }
    $inst setDoNotTouch 0
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}
dict for {name held} $spares_used {
  [$block findInst $name] setDoNotTouch $held
}
foreach name [dict keys $before] {
  if {[string match spare_*_tielo $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "ECO changed the number of cells"
}

# Touched nets with their pins before and after
set handle [open $out/touched.txt w]
dict for {name pins} $before {
  set net [$block findNet $name]
  puts $handle "net $name [expr {[$net getWire] ne "NULL"}]"
  foreach pin $pins {
    puts $handle "before [join $pin { }]"
  }
  foreach pin [pin_list $net] {
    puts $handle "after [join $pin { }]"
  }
}
close $handle
puts "ECO: [dict size $spares_used] spares used, [dict size $before] nets touched"
write_def $out/edited.def
