# setup repair after placement
# The stock flow repairs setup only once the clock tree is built. The top's long wires are repaired here already,
# so that the placed top is judged on sized cells and buffered wires.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
