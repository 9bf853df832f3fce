# Scan flops, chains stitched by location, and buffer trees for the test pins

read_db $::env(RESULTS_DIR)/2_1_pdn.odb
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 7
set leaf_fanout 24

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Scan twins
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name] || [string match SDF* $master_name]} {
    continue
  }
  set twin [scan_master_of $master_name]
  if {$twin eq ""} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [iterm_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Locations for stitching
global_placement -density 0.6

# Clock domains
# A flop's clock is traced back through clock gates and buffers to a port.
proc clock_port {net} {
  global clock_root
  set key [$net getName]
  if {[info exists clock_root($key)]} {
    return $clock_root($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set upstream [iterm_net $inst $pin]
        if {$upstream ne "NULL"} {
          set root [clock_port $upstream]
          break
        }
      }
    }
  }
  set clock_root($key) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [iterm_net $inst CLK]]
  if {$clock ni {core_clk ring_clk}} {
    error "[$inst getName] is clocked from '$clock', not core_clk or ring_clk"
  }
  set domain([$inst getName]) $clock
  lappend flops $inst
}

# Synchronizer first stages
# Both synchronizer wrappers (sync_2ff, reset_sync) name their first flop
# meta. No chain ends on one, because the crossing check would then see a
# metastable output at a port. Its second stage follows it in the chain, so
# the first stage keeps a single fanout in shift mode too.
proc cone_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend loads [$inst getName]
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[cone_loads [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $loads]
}

set first_stages {}
foreach inst $flops {
  if {[regexp {(^|\.)meta[^.]*$} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
set second_stage [dict create]
foreach name $first_stages {
  set loads [cone_loads [iterm_net [$block findInst $name] QN] 3]
  if {[llength $loads] == 1 && $domain([lindex $loads 0]) eq $domain($name)} {
    dict set second_stage $name [lindex $loads 0]
  }
}
puts "Synchronizer first stages: [llength $first_stages], with a single second stage: [dict size $second_stage]"

# Chain order
# Flops of a chain are taken in vertical slabs of equal count, and within a
# slab in bands of 5 um that alternate direction.
proc snake {insts slabs} {
  global block
  set band_height [expr {5 * [$block getDbUnitsPerMicron]}]
  set by_x {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y [$inst getName]]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set chains {}
  for {set slab 0} {$slab < $slabs} {incr slab} {
    set first [expr {$slab * $count / $slabs}]
    set last [expr {($slab + 1) * $count / $slabs - 1}]
    set rows [dict create]
    foreach item [lrange $by_x $first $last] {
      lassign $item x y name
      dict lappend rows [expr {$y / $band_height}] [list $x $name]
    }
    set order {}
    set flip 0
    foreach band [lsort -integer [dict keys $rows]] {
      set members [lsort -integer -index 0 [dict get $rows $band]]
      if {$flip} {
        set members [lreverse $members]
      }
      foreach member $members {
        lappend order [lindex $member 1]
      }
      set flip [expr {!$flip}]
    }
    lappend chains $order
  }
  return $chains
}

set core_flops {}
set ring_flops {}
foreach inst $flops {
  if {$domain([$inst getName]) eq "core_clk"} {
    lappend core_flops $inst
  } else {
    lappend ring_flops $inst
  }
}
set chains [snake $core_flops $core_chains]
lappend chains {*}[snake $ring_flops 1]

# Second stages move next to their first stages
dict for {first next} $second_stage {
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set at [lsearch -exact [lindex $chains $i] $next]
    if {$at >= 0} {
      lset chains $i [lreplace [lindex $chains $i] $at $at]
    }
  }
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set at [lsearch -exact [lindex $chains $i] $first]
    if {$at >= 0} {
      lset chains $i [linsert [lindex $chains $i] [expr {$at + 1}] $next]
    }
  }
}

# No chain ends on a synchronizer
set second_stages [dict values $second_stage]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  set at [expr {[llength $chain] - 1}]
  while {$at >= 0 && ([lindex $chain $at] in $first_stages || [lindex $chain $at] in $second_stages)} {
    incr at -1
  }
  if {$at < 0} {
    error "chain $i holds only synchronizer stages"
  }
  set tail [lindex $chain $at]
  lset chains $i [concat [lreplace $chain $at $at] [list $tail]]
}

# Stitching
# The kit's scan flops have only QN, so every stage inverts the shifted data.
# The chains go to scan_chains.txt for the shift simulation.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Cells left without loads once scan_out is rewired (its tie and buffers)
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
}

set scan_en [port_net scan_en]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in first ... last scan_out (each stage inverts)"
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  set previous [port_net scan_in\[$i\]]
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en
    set previous [iterm_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_q]
      [$inst findITerm QN] connect $previous
    }
  }

  set out [port_net scan_out\[$i\]]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      remove_unloaded $old
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$i]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out
  $out_buffer setLocation {*}[[$block findInst [lindex $chain end]] getLocation]
  $out_buffer setPlacementStatus PLACED

  puts $chain_file "$i $domain([lindex $chain 0]) [llength $chain] scan_in\[$i\] [join $chain { }] scan_out\[$i\]"
  puts "Chain $i on $domain([lindex $chain 0]): [llength $chain] flops"
}
close $chain_file

# Buffer trees for the test pins
# Both pins are constant in functional mode, where repair leaves their nets
# alone, so their trees are built here: loads are cut in halves across the
# longer side until a group has at most leaf_fanout, and each group gets a
# buffer at its centre. Levels are added until the port drives few enough.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc buffer_tree {port_name} {
  global block db leaf_fanout
  set root [port_net $port_name]
  set tree_buffer [$db findMaster BUFx4_ASAP7_75t_R]
  set loads {}
  foreach iterm [$root getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $x $y $iterm]
  }
  set level 0
  while {[llength $loads] > $leaf_fanout} {
    set next {}
    set index 0
    foreach group [split_groups $loads $leaf_fanout] {
      # Buffer and net get different names: a netlist reader refuses a cell
      # and a wire of one name
      set name ${port_name}_tree_${level}_$index
      set inst [odb::dbInst_create $block $tree_buffer $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    puts "$port_name tree level $level: [llength $next] buffers"
    set loads $next
    incr level
  }
}

buffer_tree scan_en
buffer_tree test_mode

# New cells join the supplies
global_connect

write_db $::env(RESULTS_DIR)/2_2_scan.odb
write_def $::env(RESULTS_DIR)/2_2_scan.def
