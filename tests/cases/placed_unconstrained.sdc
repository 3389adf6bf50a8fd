# bad input for the placed check: the scan outputs lose their budget, so they are unconstrained endpoints
source constraints/qm_slice.sdc
unset_output_delay -clock clk [get_ports {scan_out[*]}]
