# clock arrivals of one level
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)

# constraints of the functional mode, with the tree built
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $::env(ARRIVAL_CORNER)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
set clock_name $::env(ARRIVAL_CLOCK)
if {![llength [get_clocks -quiet $clock_name]]} {
  error "the constraints create no clock $clock_name"
}

# early and late arrival of the clock's rising edge at a pin
proc arrival {pin} {
  set name [get_full_name $pin]
  set times {}
  foreach side {min max} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no $side arrival of $::clock_name at $name"
    }
    lappend times $time
  }
  return $times
}

set report [open $::env(ARRIVAL_REPORT) w]
puts $report "database $::env(ARRIVAL_DB)"
puts $report "parasitics $::env(ARRIVAL_SPEF)"
puts $report "constraints $::env(ARRIVAL_SDC)"
puts $report "mode func"
puts $report "corner $::env(ARRIVAL_CORNER)"
puts $report "clock $clock_name"

# clock pins of the partition instances
foreach name $::env(ARRIVAL_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  lassign [arrival $pin] early late
  puts $report [format "pin %s %.6f %.6f" $name $early $late]
}

# rising-edge registers of the level itself
# Macros (SRAMs and partitions) and clock gates are left out, so the figures are those of the flops' own tree.
# A register's arrival is the midpoint between its early and late arrival.
set count 0
set sum 0.0
set least ""
set most ""
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  lassign [arrival $pin] early late
  set time [expr {($early + $late) / 2.0}]
  incr count
  set sum [expr {$sum + $time}]
  if {$least eq "" || $time < $least} {
    set least $time
  }
  if {$most eq "" || $time > $most} {
    set most $time
  }
}
if {$count == 0} {
  error "no rising-edge register on $clock_name"
}
puts $report [format "registers %d %.6f %.6f %.6f" $count $least [expr {$sum / $count}] $most]
puts $report "end"
close $report
