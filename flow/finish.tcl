# Filler, checks and timing of the routed block
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
source $flow_dir/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Filler
# Decap cells take the wide gaps and plain filler the rest, in all three
# threshold flavours so that each gap can take the implant of its
# neighbours. With filler alone the DEF grows about ninefold. The decap
# cells' M1 obstructions meet no wire, since signal routing starts at M2.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first
write_db $results/5_fill.odb
write_def $results/5_fill.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_fill.spef
read_spef $results/5_fill.spef
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
source $flow_dir/clock_report.tcl
