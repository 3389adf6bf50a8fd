# partition views for the top, one corner a session
# With several corners loaded, every timing view would get the slow corner's clock-to-output, which hides hold
# misses at the top. The SDC has no set_driving_cell, since the model would count that cell into every arc.
foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the top's tree supplies the latency up to the clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name qm_slice_$::env(ABSTRACT_CORNER) -cell_name qm_slice \
  $::env(ABSTRACT_DIR)/qm_slice_$::env(ABSTRACT_CORNER).lib

if {[info exists ::env(ABSTRACT_LEF_OUT)]} {
  # layout view
  # Metal1 to Metal5 are closed over the whole partition. TopMetal1 holds only the supply straps, which stay as
  # pins, and is left open so that the top can cross the partition on it.
  set raw $::env(ABSTRACT_LEF_OUT).raw
  write_abstract_lef -bloat_occupied_layers $raw
  set in [open $raw]
  set out [open $::env(ABSTRACT_LEF_OUT) w]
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
