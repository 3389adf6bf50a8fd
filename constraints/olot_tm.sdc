# The mode comes from sign-off (func or shift). The flow and synthesis read this file without a mode: they time
# the functional clocks with scan_en free, so that shift paths are also timed and get hold repair, and test_mode at
# 0, since its only paths, through the reset bypasses, are static in both sign-off modes.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.695
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk
if {$mode eq "shift"} {
  set apb_period 40.0
} else {
  set apb_period 20.0
}
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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
# Times count from the mean clock arrival at the registers. In shift mode every port has 10 ns outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

proc budget {func} {
  upvar mode mode
  expr {$mode eq "shift" ? 10.0 : $func}
}

proc budget_inputs {outside ports delay} {
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0.0 $ports
}

proc budget_outputs {outside ports delay} {
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# ingress, north edge
budget_inputs $core_outside [get_ports {in_tdata[*] in_tkeep[*] in_tuser[*] in_tlast in_tvalid}] [budget 3.3]
budget_outputs $core_outside [get_ports in_tready] [budget 4.2]

# discard, north edge
budget_inputs $core_outside [get_ports {dis_valid dis_flow[*] dis_count[*]}] [budget 3.75]
budget_outputs $core_outside [get_ports dis_ready] [budget 3.75]

# egress and credits, south edge
budget_outputs $core_outside [get_ports {eg_tdata[*] eg_tkeep[*] eg_tdest[*] eg_tlast eg_tvalid}] [budget 3.75]
budget_inputs $core_outside [get_ports {eg_credit[*]}] [budget 4.6]

# APB, west edge
budget_inputs $apb_outside [get_ports {paddr[*] psel penable pwrite pwdata[*]}] [budget 9.0]
budget_outputs $apb_outside [get_ports {prdata[*] pready pslverr}] [budget 9.0]

# scan, west edge
# Chains 0 to 3 shift on clk and chain 4 on pclk. The flow times them at the functional clocks with the shift
# mode's share of the period (10 of 40 ns).
budget_inputs $core_outside [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] [budget [expr {0.25 * $core_period}]]
budget_outputs $core_outside [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}] [budget [expr {0.25 * $core_period}]]
budget_inputs $apb_outside [get_ports {scan_in[4]}] [budget [expr {0.25 * $apb_period}]]
budget_outputs $apb_outside [get_ports {scan_out[4]}] [budget [expr {0.25 * $apb_period}]]

# resets, west edge
# rst_n and presetn are asserted asynchronously and released through two-stage synchronizers. Outside shift
# mode their paths are bounded by one period of their own clock and have no hold check, because the
# synchronizer's second stage gives the release a full cycle. In shift mode test_mode takes the synchronizers
# out, so the tester drives both resets like any other input.
if {$mode eq "shift"} {
  budget_inputs $core_outside [get_ports rst_n] 10.0
  budget_inputs $apb_outside [get_ports presetn] 10.0
} else {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
  set_false_path -hold -from [get_ports presetn]
}

# APB crossing
# The bridge hands each access to clk by a four-phase request and acknowledge through two-stage synchronizers.
# Address, write data and read data are held steady from before the request edge until after the acknowledge,
# so they need only arrive within the synchronizer's two cycles. Every path between the clocks is bounded by one
# core period, which leaves the second stage a full cycle, and has no hold check, since the handshake holds the data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
