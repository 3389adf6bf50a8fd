# scan chains by location
# Each chain takes one vertical band of the flops, climbs its west half and comes back down its east half, so
# that both ends lie near the scan pins on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {20.0 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
set chains $::env(SCAN_CHAINS)
if {$count < 2 * $chains} {
  utl::error FLW 20 "only $count scan flops for $chains chains"
}

# the order of one half band: strips from south to north, alternating west and east within each strip
proc strip_order {members upward} {
  upvar strip strip
  set keyed {}
  foreach member $members {
    lassign $member x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $member]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  if {!$upward} {
    set order [lreverse $order]
  }
  return $order
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the tie cell and buffers that held a scan output low
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

proc may_end {flop} {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGE) {
    if {[string match $pattern [$flop getName]]} {
      return 0
    }
  }
  foreach pin {Q RESET_B} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

set by_x [lsort -integer -index 0 $flops]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set band [lrange $by_x $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $band] / 2}]
  set order [concat [strip_order [lrange $band 0 [expr {$half - 1}]] 1] [strip_order [lrange $band $half end] 0]]
  set order [lmap member $order {lindex $member 2}]

  # a chain must not end on a synchronizer's first stage, on a reset stage cleared straight from a port, nor on
  # a flop that drives a port
  set end [expr {[llength $order] - 1}]
  while {$end > 0} {
    set tail [lindex $order $end]
    if {[may_end $tail]} {
      break
    }
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 21 "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # scan in, flop to flop, scan out
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [[lindex $order 0] findITerm SCD] connect $scan_in
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set net [net_of [$previous findITerm Q] "scan_link_${chain}_$i"]
    [[lindex $order $i] findITerm SCD] connect $net
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_unread $old
  set tail [lindex $order end]
  $port connect [net_of [$tail findITerm Q] "scan_out_$chain"]
  puts [format "scan: chain %d has %d flops, from %s to %s" $chain [llength $order] [[lindex $order 0] getName] [$tail getName]]
}
