# wire parasitics by corner
# The platform's values are nominal. Sign-off times the slow corner at maximum and the fast corner at minimum RC,
# which for these rules is the nominal capacitance times 1.12 and 0.88, so every estimate that repair works from
# takes the same spread. Resistance stays nominal, as in sign-off's extraction.
source $::env(PLATFORM_DIR)/setRC.tcl

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_lines [split [read $platform_rc] "\n"]
close $platform_rc

foreach corner [sta::corners] {
  set corner_name [$corner name]
  switch -- $corner_name {
    slow { set scale 1.12 }
    fast { set scale 0.88 }
    default { continue }
  }
  foreach line $platform_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set position [lsearch -exact $words -capacitance]
    if {$position < 0} {
      continue
    }
    incr position
    lset words $position [expr {[lindex $words $position] * $scale}]
    {*}$words -corner $corner_name
  }
  puts "wire capacitance at corner $corner_name: nominal times $scale"
}
