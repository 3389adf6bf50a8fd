# The mode comes from sign-off (func or shift). The flow and synthesis read this file without a mode: they time
# the functional clock with scan_en free, so that shift paths are also timed and get hold repair, and test_mode at
# 0, since its only paths, through the reset bypass, are static in both sign-off modes.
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
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# Each group's budget is the routed top's time outside the port plus half the worst instance's flat slack, so
# that both levels keep equal slack (Partition port budgets from flat timing).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set staging_in 6.80
set staging_out 4.30
set delete_in 7.00
set delete_out 5.10
set register_in 6.00
set register_out 4.90
set turn_in 6.65
set turn_out 6.65
set event_out 5.30
if {$mode eq "shift"} {
  set staging_in 10.0
  set staging_out 10.0
  set delete_in 10.0
  set delete_out 10.0
  set register_in 10.0
  set register_out 10.0
  set turn_in 10.0
  set turn_out 10.0
  set event_out 10.0
  set reset 10.0
  set test_in 10.0
  set test_out 10.0
} elseif {$mode eq "func"} {
  set reset 4.25
  set test_in 5.10
  set test_out 4.60
} else {
  set reset 4.25
  set test_in [expr {0.25 * $period}]
  set test_out [expr {0.25 * $period}]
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
budget_inputs [get_ports {enq_valid enq_data[*] enq_seg_last enq_bytes[*] enq_flow[*] enq_pkt_first enq_pkt_last enq_abort}] $staging_in
budget_outputs [get_ports enq_credit] $staging_out

# range delete, north edge
budget_inputs [get_ports {del_valid del_flow[*] del_count[*]}] $delete_in
budget_outputs [get_ports del_ready] $delete_out

# register bus, north edge
budget_inputs [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}] $register_in
budget_outputs [get_ports {csr_rvalid csr_rdata[*]}] $register_out

# turn grants and merge, south edge
budget_inputs [get_ports {deq_valid deq_flow[*] deq_carrier[*] deq_allow[*] deq_budget[*] seg_go[*] seg_credit}] $turn_in
budget_outputs [get_ports {seg_valid seg_data[*] seg_keep[*] seg_seg_last seg_pkt_last seg_carrier[*] seg_turn_last}] $turn_out
budget_outputs [get_ports {seg_end_flow[*] seg_end_bytes[*] seg_end_segments[*] seg_end_deficit[*] seg_end_empty seg_end_budget}] $turn_out

# activations, south edge
budget_outputs [get_ports {evt_valid evt_flow[*]}] $event_out

# reset, south edge
# rst_n comes from the top's synchronizer on clk, so its release is timed by recovery and removal like data.
budget_inputs [get_ports rst_n] $reset

# scan and test, south edge
budget_inputs [get_ports {scan_en test_mode scan_in[*]}] $test_in
budget_outputs [get_ports {scan_out[*]}] $test_out
