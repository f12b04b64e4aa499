# Hand-off netlist, parasitics and standalone SDC of the top in a plain OpenSTA session, one mode and one corner

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design vpu_top
read_spef $::env(READBACK_SPEF)
foreach sdc $::env(READBACK_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp -digits 6 $::env(READBACK_OUT).sdc

# worst slack of each check
set worst {}
foreach {side delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set role [string map {" " _} [$end check_role]]
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {$slack eq "INF"} continue
    if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
      dict set worst $role [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $pin]]
    }
  }
}
if {![dict exists $worst setup] || ![dict exists $worst hold]} {
  error "no setup or hold check was timed"
}

# Unannotated nets would time as ideal wires. A driver without loads, such as an unused slice output, needs none,
# and neither does an output on no net, such as a spare gate's. A name that cannot be found is counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}

set figures [open $::env(READBACK_OUT).txt.part w]
puts $figures "mode $::env(READBACK_MODE)"
puts $figures "corner $::env(READBACK_CORNER)"
puts $figures "unannotated $unannotated"
dict for {role found} $worst {
  lassign $found slack from to
  puts $figures [format "%s %.5f %s %s" $role $slack $from $to]
}
close $figures
file rename -force $::env(READBACK_OUT).txt.part $::env(READBACK_OUT).txt
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
