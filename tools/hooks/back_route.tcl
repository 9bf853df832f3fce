# Hold repair options for laypnr on global routes, sourced by flow/route.tcl

# As at the tree stage, -hold_missed_only stops the padding of ends that
# meet hold narrowly (RSZ-9495), which on global routes of release 1.0 was
# 1,258 of 2,072 buffers.
set route_hold_options {-hold_missed_only}
