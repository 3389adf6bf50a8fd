# The mode comes from sign-off (func or shift). The flow and synthesis read this file without a mode: they time
# the functional clock with scan_en and test_mode free, so that shift paths are also timed and get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 8.695
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
# scan_en and test_mode are static in each sign-off mode: 0 in functional operation, 1 while the chains shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# Each port is registered next to its pin, and the top's register sits at the far end of a wire of up to 3 mm,
# so 60% of the period lies outside. rst_n meets only the partition's own reset stage in functional operation.
# In test mode it reaches every register's reset directly, and the flow times that bypass at the functional
# clock, so there it keeps 80% of the period for the reset tree. The scan ports keep the shift mode's share of
# the period (10 of 40 ns). Times count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set boundary 10.0
  set reset 10.0
  set test 10.0
} elseif {$mode eq "func"} {
  set boundary [expr {0.6 * $period}]
  set reset [expr {0.6 * $period}]
  set test [expr {0.25 * $period}]
} else {
  set boundary [expr {0.6 * $period}]
  set reset [expr {0.2 * $period}]
  set test [expr {0.25 * $period}]
}

proc budget_inputs {ports delay} {
  upvar outside outside
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0.0 $ports
}

proc budget_outputs {ports delay} {
  upvar outside outside
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# staging, north edge
budget_inputs [get_ports {enq_valid enq_data[*] enq_seg_last enq_bytes[*] enq_flow[*] enq_pkt_first enq_pkt_last enq_abort}] $boundary
budget_outputs [get_ports enq_credit] $boundary

# range delete, north edge
budget_inputs [get_ports {del_valid del_flow[*] del_count[*]}] $boundary
budget_outputs [get_ports del_ready] $boundary

# register bus, north edge
budget_inputs [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}] $boundary
budget_outputs [get_ports {csr_rvalid csr_rdata[*]}] $boundary

# turn grants and merge, south edge
budget_inputs [get_ports {deq_valid deq_flow[*] deq_carrier[*] deq_allow[*] deq_budget[*] seg_go[*] seg_credit}] $boundary
budget_outputs [get_ports {seg_valid seg_data[*] seg_keep[*] seg_seg_last seg_pkt_last seg_carrier[*] seg_turn_last}] $boundary
budget_outputs [get_ports {seg_end_flow[*] seg_end_bytes[*] seg_end_segments[*] seg_end_deficit[*] seg_end_empty seg_end_budget}] $boundary

# activations, south edge
budget_outputs [get_ports {evt_valid evt_flow[*]}] $boundary

# reset, south edge
# rst_n comes from the top's synchronizer on clk, so its release is timed by recovery and removal like data.
budget_inputs [get_ports rst_n] $reset

# scan and test, south edge
budget_inputs [get_ports {scan_en test_mode scan_in[*]}] $test
budget_outputs [get_ports {scan_out[*]}] $test
