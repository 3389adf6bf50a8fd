# pin sides
# Staging, delete and register bus pins face the segmenter in the north band. Turns, merge words, activations,
# clock, reset and scan face the centre column through the south band.
set_io_pin_constraint -region top:* -pin_names {enq_* del_* csr_*}
set_io_pin_constraint -region bottom:* -pin_names {deq_* seg_* evt_* scan_* test_mode clk rst_n}
