# timing ECO on the routed top
# The routed top is repaired again at sign-off's scaled wire capacitance (1.12 slow, 0.88 fast), because a long
# net that meets timing at the nominal value in the flow can miss at sign-off.
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc read_scaled_parasitics {name} {
  set spef $::env(ECO_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    set scale $::env(ECO_CAP_SCALE_[string toupper $corner])
    set input [open $spef r]
    set output [open $::env(ECO_DIR)/${name}_$corner.spef w]
    set unit_lines 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        incr unit_lines
      }
      puts $output $line
    }
    close $input
    close $output
    if {$unit_lines != 1} {
      utl::error FLW 80 "$spef has $unit_lines capacitance unit lines, one expected"
    }
    read_spef -corner $corner $::env(ECO_DIR)/${name}_$corner.spef
  }
}

proc report_eco {title} {
  puts "eco $title: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
  report_check_types -max_capacitance -max_slew -max_fanout -violators
}

# timing before
read_scaled_parasitics before
report_eco before
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# cells and connections before
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $terms]
}
set terms_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set terms_before [$net getName] [net_terms $net]
}

# repair
remove_fillers
global_route -start_incremental
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# legalise only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]
      && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [dict get $placed_before [$inst getName]]
      if {[lindex $before 0] ne [[$inst getMaster] getName] || [lindex $before 1] ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $touched nets to route again"

# routing
global_route -end_incremental
detailed_route -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing after
read_scaled_parasitics after
report_eco after
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
write_db $::env(ECO_ODB_OUT)
