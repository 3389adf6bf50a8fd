# setup repair after placement
# The stock flow repairs setup only once the clock tree is built. The top's long wires to the partitions, the
# scan and reset fanout and the scheduler's weak drivers are repaired here already, so that the placed top is
# judged on sized cells and buffered wires. The detailed placement that follows legalizes what this adds.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
