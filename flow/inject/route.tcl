# Injection ECO, third step: the changed nets routed again, and antennas on them mended

source [file join [file dirname [info script]] session.tcl]
inject_read $::env(INJECT_REPAIR_DB)

set out $::env(ECO_OUT)
file mkdir $out

proc reroute {names} {
  global_route -start_incremental
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::out/route_drc.rpt
}

set nets [lsort -unique [concat [recorded new_nets] [recorded touched_nets]]]
reroute $nets
puts "routed: [llength $nets] changed nets"

# antennas
# The router's own repair runs in detailed routing. What the check still finds on a changed net gets diodes from
# repair_antennas, placed in the fill, and the net is routed again.
set diode [lindex $::env(INJECT_DIODE) 0]
for {set round 1} {$round <= $::env(INJECT_ANTENNA_ROUNDS)} {incr round} {
  set count [check_antennas -report_file $out/antenna_$round.rpt]
  puts "antenna round $round: $count nets break the rules"
  if {$count == 0} break
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas $diode -iterations 1
  setup_fill
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    lassign [inst_center $inst] x y
    place_in_fill $inst $x $y
    connect_supplies $inst
    lappend added [$inst getName]
  }
  record new_cells $added
  record diodes $added
  set faulty {}
  foreach inst $added {
    foreach term [[$block findInst $inst] getITerms] {
      if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        lappend faulty [[$term getNet] getName]
      }
    }
  }
  record touched_nets $faulty
  puts "antenna round $round: [llength $added] diodes on [llength [lsort -unique $faulty]] nets"
  reroute [lsort -unique $faulty]
}
if {[check_antennas -report_file $out/antenna_final.rpt] != 0} {
  error "antenna faults remain after $::env(INJECT_ANTENNA_ROUNDS) rounds"
}

puts [format "fill: %d fillers taken out, %d added in all" [llength [recorded removed_fillers]] [llength [recorded added_fillers]]]
write_db $::env(ECO_DB_OUT)
