# bad input for the placed check: one SRAM's array supply pin left off VDD, written as a new database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *512x64* [[$inst getMaster] getName]]} {
    [$inst findITerm VDDARRAY!] disconnect
    break
  }
}
write_db $::env(BAD_DB)
