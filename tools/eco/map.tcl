# A functional patch mapped onto the spare cells' masters (run by tools/eco/map.mk)

set out $::env(MAP_OUT)

set_thread_count $::env(MAP_THREADS)

read_liberty {*}$::env(MAP_LIBS)

# Spare masters only
set_dont_use -quiet *
unset_dont_use $::env(MAP_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top eco_patch $::env(MAP_INPUT)

synthesize -goal area

report_cell_usage -flat > $out/cells.rpt
write_netlist -noattr $out/patch_mapped.v
