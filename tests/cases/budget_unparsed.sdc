current_design olot_tm
create_clock -name clk -period 8.6950 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_segmenter.ready_q/CLK}] [get_ports {in_tvalid}]
set_input_delay 3.3000 -clock clk -max -add_delay -reference_pin [get_pins {u_segmenter.ready_q/CLK}] [get_ports {in_tvalid}]
set_load -pin_load 0.0200 [get_ports {in_tready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_tvalid}]
