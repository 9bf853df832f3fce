# Technology, libraries and design-wide settings, sourced by every stage

set_thread_count 4

if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set results_dir $::env(RESULTS_DIR)
set lib_dir $results_dir/lib
file mkdir $lib_dir

# Run-time library copies
# The platform ships most Liberty files compressed. Plain copies are made
# once under the build folder, through a temporary name so that a stage
# that is stopped halfway never leaves a short file behind.
proc runtime_lib {path} {
  global lib_dir
  set name [file tail [file rootname $path]]
  if {[file extension $path] ne ".gz"} {
    set name [file tail $path]
  }
  set copy $lib_dir/$name
  if {![file exists $copy]} {
    set partial $copy.[pid]
    if {[file extension $path] eq ".gz"} {
      exec gunzip -c $path > $partial
    } else {
      file copy -force $path $partial
    }
    file rename -force $partial $copy
  }
  return $copy
}

proc cell_libs {corner} {
  global platform
  set libs {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*]
      # SIMPLE RVT FF comes in two releases; keep the one that matches the rest
      set found [lsort $found]
      lappend libs [runtime_lib [lindex $found 0]]
    }
  }
  return $libs
}

# RAM set
# RAM_SET=wide is the derivative with the channel and reorder buffers in
# wide macros: two 256x256 and three 256x128 in place of eight.
set ram_set [expr {[info exists ::env(RAM_SET)] ? $::env(RAM_SET) : ""}]
if {$ram_set ni {"" wide}} {
  error "unknown RAM set '$ram_set' (empty or wide)"
}
set ram_masters {fakeram_256x128 fakeram_256x64}
if {$ram_set eq "wide"} {
  set ram_masters {fakeram_256x128 fakeram7_256x256}
}

# Copies at TT too, for power and views later in the flow
foreach corner {SS TT FF} {
  set ::corner_libs($corner) [cell_libs $corner]
}

# Technology and cells
# Later stages read their database first, which already holds the LEF.
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $ram_masters {
    read_lef $platform/lef/$ram.lef
  }
}

# Corners
# The RAM views are typical only and serve both corners.
define_corners slow fast
foreach lib $::corner_libs(SS) {
  read_liberty -corner slow $lib
}
foreach lib $::corner_libs(FF) {
  read_liberty -corner fast $lib
}
foreach ram $ram_masters {
  read_liberty -corner slow $platform/lib/NLDM/$ram.lib
  read_liberty -corner fast $platform/lib/NLDM/$ram.lib
}

# Cells barred from repair
# Flops without a scan twin and the scan flops themselves stay out, so that
# every register added later can still be swapped and stitched.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQNx1*
}
set slvt_cells {*_ASAP7_75t_SL}

# Scan twins
proc scan_master_of {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

set_dont_use $dont_use_cells

# Outline sizing
# The basis is the scan netlist's cell area at RTL freeze (OUTLINE_BASIS,
# the figure that flow/outline_basis.tcl measured, kept in flow/flow.mk)
# plus the RAMs of the design in hand.
# The L is a 3:2 box without its northeast corner (0.4 of the width by 0.5
# of the height); the rectangle is the 3:2 box itself. The core is the die
# less 1.08 um on every edge, notch edges included. The die height is a
# multiple of 0.54 um, so that half of it, 0.6 and 0.4 of the width and the
# margin all land on rows and sites. The smallest such outline whose core
# holds the basis at 53% is taken.
proc outline_basis_cells {} {
  if {![info exists ::env(OUTLINE_BASIS)] || ![file readable $::env(OUTLINE_BASIS)]} {
    error "no outline basis: OUTLINE_BASIS must name the file that flow/flow.mk writes"
  }
  set file [open $::env(OUTLINE_BASIS)]
  set text [read $file]
  close $file
  if {![regexp {^cells_um2 ([0-9.]+)\n$} $text -> cells] || $cells <= 0} {
    error "cannot read the outline basis in $::env(OUTLINE_BASIS)"
  }
  return $cells
}

proc outline_size {outline basis_area} {
  set core_needed [expr {$basis_area / 0.53}]
  set margin 1.08
  set grid 0.54
  set box_share [expr {$outline eq "L" ? 1.2 : 1.5}]
  set steps [expr {int(ceil(sqrt($core_needed / $box_share) / $grid))}]
  while 1 {
    set height [expr {$steps * $grid}]
    set width [expr {1.5 * $height}]
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    if {$outline eq "L"} {
      set core_area [expr {$core_area - 0.2 * $width * $height}]
    }
    if {$core_area >= $core_needed} {
      return [list $width $height $core_area]
    }
    incr steps
  }
}

# Wire estimates
# The platform's clock value (51 ohm/um) is for thin layers. The tree is
# routed on M5 and above, so clock wires are estimated from M5. M8 and M9
# carry only the grid, and get the extraction rules' resistance so that
# drop analysis can run.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Routing layers
# M1 holds the cell pins and rails, so signal routing starts at M2. M8 and
# M9 are left to the grid. The floorplan stage has no block yet and routes
# nothing.
set signal_layers M2-M7
set clock_layers M4-M7
if {[ord::get_db_block] ne "NULL"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
