# bad input for the placed check: a budget names a port that the partition lacks
source constraints/qm_slice.sdc
set_input_delay -clock clk -max 5.0 [get_ports enq_length]
