# Synthesis of the full RTL at the slow corner (run by tools.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units, so a cell library (ps, fF) comes before the
# RAM views (ns, pF).
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Cells kept out of the netlist
# Flops without a scan twin would block scan insertion (DFFHQx4, DFFLQx4 and
# the one with asynchronous set and reset), and scan flops enter only with
# the chains. The weakest sizes stay out as in the layout flow, so that
# repair works on the same cell set.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
set defines {}
foreach define $::env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)

# Registers keep their names and stay even where they are constant or equal
# to another, so that sign-off's RTL check can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Every instantiated clock gate stays, also one whose enable ends up constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# Reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/electrical.rpt
report_self_check > $out/self_check.rpt

write_netlist $out/$top.v
