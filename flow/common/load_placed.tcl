# a saved stage with the slow corner's views and the committed constraints
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
with_output_to_variable sdc_messages {
  read_sdc $::env(CHECK_SDC)
}
puts -nonewline $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
