#!/usr/bin/env tclsh
# Threshold-voltage mix of a netlist or DEF by standard-cell count

set usage "usage: vt_mix.tcl ?-recovered? NETLIST.v|DESIGN.def"

# Specification's targets, in percent of standard cells
set slvt_max 35.0
set rvt_min 30.0

set recovered 0
set path ""
foreach argument $argv {
  if {$argument eq "-recovered"} {
    set recovered 1
  } elseif {$path eq "" && ![string match -* $argument]} {
    set path $argument
  } else {
    puts stderr $usage
    exit 2
  }
}
if {$path eq ""} {
  puts stderr $usage
  exit 2
}
if {![file readable $path]} {
  puts "vt-mix: FAIL, cannot read $path"
  exit 1
}

set handle [open $path r]
set text [read $handle]
close $handle

# Instances per master, from the DEF's components
proc def_masters {text} {
  set counts [dict create]
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      return $counts
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      dict incr counts $master
    }
  }
  error "no COMPONENTS section"
}

# Instances per master, from a Verilog netlist, with submodules expanded
proc verilog_masters {text} {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter}
  set modules [dict create]
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
      dict set modules $name [dict create]
    } elseif {[regexp {^\s*endmodule} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]} {
      if {$master ni $keywords} {
        dict update modules $name counts {
          dict incr counts $master
        }
      }
    }
  }
  if {[dict size $modules] == 0} {
    error "no module"
  }

  # The top is the module that no other module instantiates
  set children {}
  dict for {name counts} $modules {
    lappend children {*}[dict keys $counts]
  }
  set tops {}
  foreach name [dict keys $modules] {
    if {$name ni $children} {
      lappend tops $name
    }
  }
  if {[llength $tops] != 1} {
    error "cannot tell the top module among: $tops"
  }
  return [expand $modules [lindex $tops 0]]
}

proc expand {modules name} {
  set total [dict create]
  dict for {master count} [dict get $modules $name] {
    if {[dict exists $modules $master]} {
      dict for {leaf leaf_count} [expand $modules $master] {
        dict incr total $leaf [expr {$count * $leaf_count}]
      }
    } else {
      dict incr total $master $count
    }
  }
  return $total
}

if {[string match -nocase *.def $path]} {
  set kind DEF
  set status [catch {def_masters $text} masters]
} else {
  set kind netlist
  set status [catch {verilog_masters $text} masters]
}
if {$status} {
  puts "vt-mix: FAIL, cannot read $path as a $kind: $masters"
  exit 1
}

# Count by flavour
# Fill, tap and decap cells carry no logic and would move the shares with
# the floorplan alone, so they are left out.
set count [dict create RVT 0 LVT 0 SLVT 0]
set physical 0
set other [dict create]
dict for {master number} $masters {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    incr physical $number
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    dict incr count [dict get {R RVT L LVT SL SLVT} $suffix] $number
  } else {
    dict incr other $master $number
  }
}
set cells [expr {[dict get $count RVT] + [dict get $count LVT] + [dict get $count SLVT]}]

puts "Vt mix of $path ($kind)"
puts ""
puts [format "%-6s %8s %8s" flavour cells share]
foreach flavour {RVT LVT SLVT} {
  set number [dict get $count $flavour]
  set share($flavour) [expr {$cells > 0 ? 100.0 * $number / $cells : 0.0}]
  puts [format "%-6s %8d %7.1f%%" $flavour $number $share($flavour)]
}
puts [format "%-6s %8d" total $cells]
puts ""
puts "Fill, tap and decap cells are not counted ($physical instances)."
if {[dict size $other] > 0} {
  set listed {}
  dict for {master number} $other {
    lappend listed "$master $number"
  }
  puts "Macros and other cells are not counted ([join $listed {, }])."
}

set failures 0
if {$cells == 0} {
  puts "FAIL no standard cells found"
  incr failures
} else {
  if {$share(SLVT) > $slvt_max} {
    puts [format "FAIL SLVT %.1f%% is above %.1f%%" $share(SLVT) $slvt_max]
    incr failures
  }
  if {$recovered && $share(RVT) < $rvt_min} {
    puts [format "FAIL RVT %.1f%% is below %.1f%% after recovery" $share(RVT) $rvt_min]
    incr failures
  }
}
if {!$recovered} {
  puts "The RVT floor applies after leakage recovery only (-recovered) and was not judged."
}
if {$failures > 0} {
  puts "vt-mix: FAIL"
  exit 1
}
puts "vt-mix: PASS"
