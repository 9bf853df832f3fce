# Small picture of the final layout, drawn offscreen from the DEF
# The shared setup wants a linked design before its first timing command, so
# only the LEF views are read here.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_lef $platform/lef/$ram.lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# Cells, macros and signal routing, without the supply grid and filler that
# would cover everything else at this size
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
