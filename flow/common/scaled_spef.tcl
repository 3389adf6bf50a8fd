# a copy of a SPEF with its capacitance unit scaled, in the given folder
proc scaled_spef {spef scale folder} {
  file mkdir $folder
  set copy [file join $folder [file tail $spef]]
  set in [open $spef]
  set out [open $copy w]
  set scaled 0
  while {!$scaled && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set scaled 1
    } elseif {[string match "*D_NET*" $line] || [string match "\\*C_UNIT*" $line]} {
      break
    }
    puts $out $line
  }
  if {!$scaled} {
    close $in
    close $out
    utl::error FLW 74 "$spef has no capacitance unit of 1 PF before its first net"
  }
  fcopy $in $out
  close $in
  close $out
  return $copy
}
