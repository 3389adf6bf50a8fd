# netlist of a saved stage, and a copy without the ports that the reference leaves out
read_db $::env(CHECK_DB)
write_verilog $::env(NETLIST_FILE)

set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_REMOVE_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  utl::error FLW 60 "no port matches $::env(NETLIST_REMOVE_PORTS)"
}
write_verilog $::env(NETLIST_COPY_FILE)
puts "netlist: $removed ports left out of [file tail $::env(NETLIST_COPY_FILE)]"
