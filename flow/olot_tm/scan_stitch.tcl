# top scan chains by location
# The top's core flops are added after slice 3, so the layout rewires no partition pin. The pclk flops have a
# chain of their own, so no chain crosses between the clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {20.0 * $dbu}]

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

# one chain of top flops, from the net that feeds the first to the chain's scan_out port
proc stitch {chain net order note} {
  set block [ord::get_db_block]
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && ![may_end [lindex $order $end]]} {
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 50 "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  set flops 0
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [net_of [$flop findITerm Q] "scan_link_${chain}_[incr flops]"]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  $port connect $net
  puts [format "scan: chain %d %s, then %d flops of the top, and ends on %s" $chain $note $flops \
    [[lindex $order end] getName]]
}

# the partitions' part of a core chain as the RTL connects it, from scan_in[chain] to the last partition's
# scan_out[chain]
proc partition_chain {chain} {
  set block [ord::get_db_block]
  set partition [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set passed {}
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $partition && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend passed [$next getName]
    set net [[$next findITerm "scan_out\[$chain\]"] getNet]
  }
  if {[llength $passed] != 4 || $net eq "NULL"} {
    utl::error FLW 52 "core chain $chain passes partitions [join $passed {, }] as connected, where the RTL runs it through 4"
  }

  # The last partition's scan output gets a net of its own, since the net that it drove to scan_out[chain] bears
  # the port's name, and a netlist written later would read that name as the port again.
  set last [[$block findInst [lindex $passed end]] findITerm "scan_out\[$chain\]"]
  $last disconnect
  set own [odb::dbNet_create $block "scan_link_${chain}_partitions"]
  $last connect $own
  remove_unread $net
  list $own "passes partitions [join $passed {, }]"
}

# core chains
set core_flops [lsort -integer -index 1 [flops_of_clock $::env(SCAN_CORE_CLOCK)]]
set chains $::env(SCAN_CORE_CHAINS)
set count [llength $core_flops]
if {$count < 2 * $chains} {
  utl::error FLW 51 "only $count scan flops on $::env(SCAN_CORE_CLOCK) for $chains chains"
}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set layer [sweep [lrange $core_flops $first [expr {$last - 1}]]]
  set first $last
  lassign [partition_chain $chain] net note
  stitch $chain $net [lreverse [lmap member $layer {lindex $member 2}]] $note
}

# pclk chain
set apb_flops [flops_of_clock $::env(SCAN_APB_CLOCK)]
if {[llength $apb_flops] < 2} {
  utl::error FLW 53 "only [llength $apb_flops] scan flops on $::env(SCAN_APB_CLOCK)"
}
set chain $::env(SCAN_APB_CHAIN)
stitch $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] [lmap member [sweep $apb_flops] {lindex $member 2}] \
  "starts at scan_in\[$chain\]"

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
