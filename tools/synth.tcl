# synthesis of one level
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner; macros after the cells, since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $top -include [file dirname [lindex $::env(SYNTH_FILES) 0]] {*}$::env(SYNTH_FILES)

# registers pair by name with the RTL, and none is joined or inverted
set_reset_inputs $::env(SYNTH_RESETS)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints of the flow mode
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the clock gates stand in the RTL's wrappers, and none is inferred
set_clock_gating -off

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
