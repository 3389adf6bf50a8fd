# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 over a partition is the partition's own supply straps and the top's vertical signals. Obstructions
# keep the core grid's TopMetal1 straps off the partitions while the grid is built, and are removed after it.
set block [ord::get_db_block]
set tech_top [[ord::get_db] getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech_top findLayer TopMetal1] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
# TopMetal2 straps run the length of the strip and end in pins on the east and west edges, which feed them from
# both ends. TopMetal1 straps join them to the standard-cell rails in the centre column, the bands and channels.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 45.0 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partition grid
# The partition's supply pins are its TopMetal1 straps, joined from TopMetal2 by vias alone.
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Metal5 straps cross them and reach the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
