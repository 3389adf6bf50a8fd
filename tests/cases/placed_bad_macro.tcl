# bad input for the placed check: one SRAM turned R90 onto its neighbour, written as a new database
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set link [lindex [lmap inst [$block getInsts] {expr {[string match *256x16* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
$link setPlacementStatus PLACED
$link setOrient R90
$link setLocation {*}[[lindex [lmap inst [$block getInsts] {expr {[string match *256x32* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0] getLocation]
write_db $::env(BAD_DB)
