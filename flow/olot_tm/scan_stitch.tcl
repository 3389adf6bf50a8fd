# scan chains of the top by location
# Every chain starts and ends at the west edge. Chain i first runs east through chain i of each partition, from
# west to east, and then comes back west through its share of the core clock's flops. These are cut into
# SCAN_CORE_CHAINS layers of equal count from south to north, and each layer is swept in strips 20 um wide, up one
# strip and down the next. The last flop is thus near the west edge, and the long return from the east end is a
# flop-to-flop path. Chain SCAN_APB_CHAIN sweeps the pclk flops alone, so no chain crosses between the clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {20.0 * $dbu}]
set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]

proc flops_of_clock {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  return $flops
}

# members are {x y item}, ordered in strips from west to east, up one strip and down the next
proc sweep {members} {
  upvar strip strip
  set keyed {}
  foreach member $members {
    lassign $member x y
    set column [expr {int($x / $strip)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $member]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# the tie cells and buffers that held an input or output of the chain constant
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

proc may_end {inst} {
  set q [$inst findITerm Q]
  expr {![string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]
    && ([$q getNet] eq "NULL" || [llength [[$q getNet] getBTerms]] == 0)}
}

# one chain: a list of flops and partitions, each partition entered at scan_in[chain] and left at scan_out[chain]
proc stitch {chain order} {
  set block [ord::get_db_block]
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [[[lindex $order $end] getMaster] findMTerm SCD] ne "NULL"
         && ![may_end [lindex $order $end]]} {
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 50 "chain $chain has no flop or partition that may end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  foreach item $order {
    if {[[$item getMaster] findMTerm SCD] ne "NULL"} {
      [$item findITerm SCD] connect $net
      set net [net_of [$item findITerm Q] "scan_link_${chain}_[incr flops]"]
    } else {
      set scan_in [$item findITerm "scan_in\[$chain\]"]
      set old [$scan_in getNet]
      $scan_in disconnect
      if {$old ne "NULL"} {
        remove_unread $old
      }
      $scan_in connect $net
      set net [net_of [$item findITerm "scan_out\[$chain\]"] "scan_link_${chain}_[$item getName]"]
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  $port connect $net
  set parts {}
  foreach item $order {
    if {[[$item getMaster] findMTerm SCD] eq "NULL"} {
      lappend parts [$item getName]
    }
  }
  if {[llength $parts] == 0} {
    set parts none
  }
  puts [format "scan: chain %d has %d flops of the top, passes partitions %s, and ends on %s" $chain $flops \
    [join $parts ", "] [[lindex $order end] getName]]
}

# partitions
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    lappend slices $inst
  }
}

# core chains
set core_flops [lsort -integer -index 1 [flops_of_clock $::env(SCAN_CORE_CLOCK)]]
set chains $::env(SCAN_CORE_CHAINS)
set count [llength $core_flops]
if {$count < 2 * $chains} {
  utl::error FLW 51 "only $count scan flops on $::env(SCAN_CORE_CLOCK) for $chains chains"
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set layer [sweep [lrange $core_flops $first [expr {$last - 1}]]]
  set first $last
  stitch $chain [concat $slices [lreverse [lmap member $layer {lindex $member 2}]]]
}

# pclk chain
set apb_flops [flops_of_clock $::env(SCAN_APB_CLOCK)]
if {[llength $apb_flops] < 2} {
  utl::error FLW 53 "only [llength $apb_flops] scan flops on $::env(SCAN_APB_CLOCK)"
}
stitch $::env(SCAN_APB_CHAIN) [lmap member [sweep $apb_flops] {lindex $member 2}]

# every scan flop is on a chain
set open 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 54 "$open scan flops are on no chain"
}
