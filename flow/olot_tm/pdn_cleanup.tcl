# partition obstructions of the grid build
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "TopMetal1"
      && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
    odb::dbObstruction_destroy $obstruction
  }
}
