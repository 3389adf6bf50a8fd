# partition views from the routed database, one corner a session
# With several corners loaded, every timing view would get the slow corner's clock-to-output, which hides hold
# misses at the top. The SDC has no set_driving_cell, since the model would count that cell into every arc.
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The views take the wire capacitance at sign-off's scale for the corner (1.12 slow, 0.88 fast), so that the top is
# timed no kinder than the partition's own sign-off.
source [file join [file dirname [info script]] scaled_spef.tcl]
set extracted_dir $::env(VIEWS_DIR)/extracted
file mkdir $extracted_dir
write_spef $extracted_dir/qm_slice_$::env(VIEWS_CORNER).spef
file copy -force [scaled_spef $extracted_dir/qm_slice_$::env(VIEWS_CORNER).spef $::env(VIEWS_CAP_SCALE) \
  $extracted_dir/scaled] $::env(VIEWS_DIR)/qm_slice_$::env(VIEWS_CORNER).spef
read_spef $::env(VIEWS_DIR)/qm_slice_$::env(VIEWS_CORNER).spef

# built tree
# The port budgets and the clock's latency come from the partition's own tree. The top's tree supplies the
# latency up to the clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qm_slice_$::env(VIEWS_CORNER) -cell_name qm_slice \
  $::env(VIEWS_DIR)/qm_slice_$::env(VIEWS_CORNER).lib

if {[info exists ::env(VIEWS_LEF_OUT)]} {
  # layout view
  # Metal1 to Metal5 are closed over the whole partition. TopMetal1 holds only the supply straps, which stay as
  # pins, and is left open so that the top can cross the partition on it.
  set raw $::env(VIEWS_LEF_OUT).raw
  write_abstract_lef -bloat_occupied_layers $raw
  set in [open $raw]
  set out [open $::env(VIEWS_LEF_OUT) w]
  set in_obs 0
  set skip 0
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "TopMetal1"}]
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $raw
}
