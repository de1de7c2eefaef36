# Trial, not part of the flow: runs/trials/local_route.tcl with the scratch router stopped after iteration 5, as
# flow/eco_reroute.tcl of commit a0bd832 stops it for the base's 2,837 nets.
set eco_scratch_iterations 5
source runs/trials/local_route.tcl
