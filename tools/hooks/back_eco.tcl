# Hold repair options for laypnr in the ECO, sourced by flow/eco.tcl

# laypnr's hold repair also pads every end that meets hold narrowly, against
# coupling and variation (RSZ-9495). On one routed block that was 1,521
# buffers for two ends that missed, each a rerouted net. -hold_missed_only
# keeps the repair to the ends that miss the margin.
set eco_hold_options {-hold_missed_only}
