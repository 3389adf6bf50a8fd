source [file join [file dirname [info script]] load_placed.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING STA-|ERROR STA-|not found} $line]} {
    lappend failures "constraint: $line"
  }
}
foreach log [glob -nocomplain $::env(CHECK_LOGS)/1_*.log $::env(CHECK_LOGS)/2_*.log $::env(CHECK_LOGS)/3_*.log] {
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {not found} $line] && [regexp {STA-} $line]} {
      lappend failures "constraint in [file tail $log]: $line"
    }
  }
  close $file
}

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_messages {
  set clean [check_setup -verbose]
}
if {!$clean} {
  lappend failures "timing setup: [string trim $setup_messages]"
}

# macros: placed and fixed, R0 or MX, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set theirs [$other getBBox]
    if {[$box xMin] < [$theirs xMax] && [$theirs xMin] < [$box xMax] && [$box yMin] < [$theirs yMax] && [$theirs yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# supplies: every supply pin on a net of its kind, and each grid joined to its pins and macros
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    lappend failures "supply [$net getName] has no pins"
  }
  with_output_to_variable grid_messages {
    set joined [expr {![catch {check_power_grid -net [$net getName] -floorplanning}]}]
  }
  if {!$joined} {
    lappend failures "supply [$net getName]: [lindex [split [string trim $grid_messages] \n] end]"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "placed check: [llength $failures] failures on $::env(CHECK_DB)"
  exit 1
}
puts "placed check: passed on $::env(CHECK_DB)"
