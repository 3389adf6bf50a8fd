# flat timing, one mode and corner
# The partition's netlist is read as module qm_slice, so its instances are timed cell by cell and their
# constraints are not read.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -hier olot_tm

# linked netlist
# Linking keeps the hierarchy and gives every instance after the first its own copy of the module, named
# qm_slice_INSTANCE.
set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]
      || [get_property $cell ref_name] ni [list qm_slice qm_slice_$instance]} {
    utl::error FLW 70 "$instance is not a linked instance of qm_slice"
  }
}
set leaf_cells 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_cells
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  utl::error FLW 71 "[llength $unlinked] cells have no timing view, such as [lindex $unlinked 0]"
}

# parasitics
# Sign-off takes the wire capacitance of the extraction rules at FLAT_CAP_SCALE (1.12 slow, 0.88 fast), so each SPEF
# is read from a copy whose capacitance unit is scaled by that factor.
source [file join [file dirname [info script]] .. common scaled_spef.tcl]

set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
  read_spef [scaled_spef $top_spef $::env(FLAT_CAP_SCALE) $::env(FLAT_SCALED_DIR)]
}
set partition_spef [scaled_spef $::env(FLAT_PARTITION_SPEF) $::env(FLAT_CAP_SCALE) $::env(FLAT_SCALED_DIR)]
foreach instance $instances {
  read_spef -path $instance $partition_spef
}

# annotation
# Without the top's SPEF the top's wires carry no parasitics, and each net that crosses a partition's edge is
# annotated only on its inside. A driver without loads (an unused SRAM output) has no wire to annotate.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set kind ""
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set kind none
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set kind partial
  } elseif {[string trim $line] ne ""} {
    if {$kind eq ""} {
      utl::error FLW 72 "unexpected line in the annotation report: $line"
    }
    lappend missing $kind [string trim $line]
  }
}
set count [dict create top_none 0 top_partial 0 inside_none 0 inside_partial 0 unloaded 0]
foreach {kind name} $missing {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] ne "output"} {
        incr loads
      }
    }
  }
  set place top
  foreach instance $instances {
    if {[string match $instance/* [get_full_name $pin]]} {
      set place inside
    }
  }
  if {$loads == 0} {
    dict incr count unloaded
  } else {
    dict incr count ${place}_$kind
  }
}
if {[dict get $count inside_none] > 0} {
  utl::error FLW 73 "[dict get $count inside_none] drivers inside the partitions have no parasitics"
}
set left [expr {[dict get $count top_none] + [dict get $count top_partial] + [dict get $count inside_partial]}]
if {$top_spef ne "" && $left > 0} {
  utl::error FLW 74 "nets are left without parasitics: $count"
}

# constraints of the mode
# The top's tree is built only once the top is past clock tree synthesis; before that every clock is ideal,
# the partitions' trees included.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]

proc worst_path {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
}

proc slack_text {worst} {
  if {![llength $worst]} {
    return "-"
  }
  format %.3f [lindex $worst 0]
}

# leaf pins of a net inside a partition, by its port
proc inner_pins {pin} {
  set name [get_full_name $pin]
  set net [get_nets -quiet $name]
  if {[llength $net] != 1 || [get_full_name $net] ne $name} {
    utl::error FLW 76 "no net inside the partition for its port $name"
  }
  set found {}
  foreach other [get_pins -quiet -of_objects $net] {
    if {![get_property $other is_hierarchical]} {
      lappend found $other
    }
  }
  return $found
}

# {slack object edge} of the worst timed load and edge, or empty
proc worst_load {loads side} {
  set worst {}
  foreach load $loads {
    foreach edge {rise fall} {
      set slack [get_property $load slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $load $edge]
      }
    }
  }
  return $worst
}

set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of olot_tm"
puts $report "mode $::env(FLAT_MODE)"
puts $report "corner $::env(FLAT_CORNER)"
puts $report "top_database $::env(FLAT_TOP_SOURCE)"
puts $report "partition_database $::env(FLAT_PARTITION_SOURCE)"
if {$top_spef eq ""} {
  puts $report "top_parasitics none (top wires unannotated)"
} else {
  puts $report "top_parasitics $top_spef"
}
puts $report "partition_parasitics $::env(FLAT_PARTITION_SPEF) on $instances"
puts $report "capacitance_scale $::env(FLAT_CAP_SCALE)"
puts $report "clocks $::env(FLAT_CLOCKS)"
puts $report "leaf_cells $leaf_cells"
puts $report [format "period_ns %.3f" $period]

puts $report "\nsection annotation"
dict for {key value} $count {
  puts $report "drivers_${key}_unannotated $value"
}

puts $report "\nsection summary"
puts $report [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $report [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $report [format "hold_wns_ns %.3f" [worst_slack -min]]
puts $report [format "hold_tns_ns %.3f" [total_negative_slack -min]]

# partition instances
# An instance's worst path is the worst that starts or ends at one of its cells. Its clock arrival is the mean,
# over its rising-edge registers, of the midpoint between early and late arrival, as the port budgets count it.
set registers [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  foreach instance $instances {
    if {[string match $instance/* [get_full_name $pin]]} {
      dict lappend registers $instance $pin
    }
  }
}
puts $report "\nsection instances"
puts $report "instance setup_ns hold_ns clock_mean_ns registers setup_start setup_end"
set rows {}
foreach instance $instances {
  set cells [get_cells $instance/*]
  foreach side {max min} {
    set worst($side) [worst_path $side -from $cells]
    set into [worst_path $side -to $cells]
    if {![llength $worst($side)] || ([llength $into] && [lindex $into 0] < [lindex $worst($side) 0])} {
      set worst($side) $into
    }
  }
  if {![dict exists $registers $instance]} {
    utl::error FLW 75 "$instance has no rising-edge register on clk"
  }
  set mean 0.0
  if {$::clock_tree_built} {
    set sum 0.0
    foreach pin [dict get $registers $instance] {
      set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set mean [expr {$sum / [llength [dict get $registers $instance]]}]
  }
  set start -
  set end -
  if {[llength $worst(max)]} {
    lassign $worst(max) slack start end
  }
  puts $report [format "%s %s %s %.3f %d %s %s" $instance [slack_text $worst(max)] [slack_text $worst(min)] \
    $mean [llength [dict get $registers $instance]] $start $end]
  lappend rows [format "%s %s/%s" $instance [slack_text $worst(max)] [slack_text $worst(min)]]
}

# partition ports
# A port takes the slack of its worst load on the far side rather than a path search through it, because path
# points come back unreadable after about a thousand searches in one session. The boundary time is taken at the
# partition's own cell, so the whole boundary net counts as the top's wire.
puts $report "\nsection ports"
puts $report "instance port direction setup_ns boundary_ns hold_ns"
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {[llength [get_property $pin clocks]]} {
      puts $report "$instance $port clock - - -"
      continue
    }
    set loads {}
    set drivers {}
    if {$direction eq "input"} {
      foreach other [inner_pins $pin] {
        if {[get_property $other direction] ne "output"} {
          lappend loads $other
        }
      }
    } else {
      foreach other [inner_pins $pin] {
        if {[get_property $other direction] eq "output"} {
          lappend drivers $other
        }
      }
      foreach net [get_nets -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
          if {![get_property $other is_hierarchical]} {
            if {[get_property $other direction] ne "output"} {
              lappend loads $other
            }
          } elseif {[get_full_name $other] ne [get_full_name $pin]} {
            foreach inner [inner_pins $other] {
              if {[get_property $inner direction] ne "output"} {
                lappend loads $inner
              }
            }
          }
        }
        foreach top_port [get_ports -quiet -of_objects $net] {
          if {[get_property $top_port direction] eq "output"} {
            lappend loads $top_port
          }
        }
      }
    }
    set setup [worst_load $loads max]
    set hold [worst_load $loads min]
    set boundary -
    if {[llength $setup]} {
      lassign $setup slack load edge
      if {$direction eq "input"} {
        set boundary [format %.3f [get_property $load arrival_max_$edge]]
      } elseif {[llength $drivers] == 1} {
        set boundary [format %.3f [expr {[get_property [lindex $drivers 0] arrival_max_$edge] + $slack}]]
      } else {
        utl::error FLW 77 "$instance/$port has [llength $drivers] drivers inside"
      }
    }
    puts $report "$instance $port $direction [slack_text $setup] $boundary [slack_text $hold]"
  }
}

puts $report "\nsection table"
puts $report [format "%-6s %-5s %8.3f %8.3f   %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) [worst_slack -max] \
  [worst_slack -min] [join $rows "  "]]
puts $report "\nsection end"
close $report

# report read back
# Every section must be there, each instance must have its row and its ports.
set in [open $::env(FLAT_REPORT)]
set text [read $in]
close $in
foreach section {annotation summary instances ports table end} {
  if {![regexp "\nsection $section\n" $text]} {
    utl::error FLW 78 "section $section is missing from $::env(FLAT_REPORT)"
  }
}
foreach instance $instances {
  if {![regexp "\n$instance \[-0-9.\]+ \[-0-9.\]+ \[0-9.\]+ " $text]} {
    utl::error FLW 78 "$instance has no row in $::env(FLAT_REPORT)"
  }
  if {[regexp -all "\n$instance \\S+ (input|output) " $text] == 0} {
    utl::error FLW 78 "$instance has no port rows in $::env(FLAT_REPORT)"
  }
}

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
}
set out [open [file rootname $::env(FLAT_REPORT)]_paths.rpt w]
puts $out $paths
close $out
