# antenna figures that the checker reads at the pins of a probe macro

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set report_folder $::env(ANTENNA_CASE_REPORTS)
set nets {net_a net_b net_z}

proc print_figures {stage net pin layer figures} {
  if {[llength $figures] >= 6} {
    puts "antenna_pin_case figure $stage $net $pin $layer par [lrange $figures 0 2] car [lrange $figures 3 5]"
  } elseif {[llength $figures] >= 3} {
    puts "antenna_pin_case figure $stage $net $pin $layer par [lrange $figures 0 2] car none"
  }
}

# One line per net with its violations and diodes, then one line per gate pin and layer from the verbose report:
# ratio, limit and state for PAR, then for CAR where the report gives one. A net without a gate has no figures.
# Every check names its own report file, because OpenROAD writes a check without one into the last file named.
proc report_stage {stage} {
  global nets report_folder
  set block [ord::get_db_block]
  foreach net $nets {
    set violations [check_antennas -net $net -report_file $report_folder/${stage}_$net.rpt]
    set diodes 0
    foreach term [[$block findNet $net] getITerms] {
      if {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    puts "antenna_pin_case net $stage $net violations $violations diodes $diodes"
  }

  set report $report_folder/$stage.rpt
  check_antennas -verbose -report_file $report
  set net ""
  set pin ""
  set layer ""
  set figures {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      print_figures $stage $net $pin $layer $figures
      set net $name
      set figures {}
    } elseif {[regexp {^\s+Pin: +(\S+)} $line -> name]} {
      print_figures $stage $net $pin $layer $figures
      set pin $name
      set figures {}
    } elseif {[regexp {^\s+Layer: (\S+)} $line -> name]} {
      print_figures $stage $net $pin $layer $figures
      set layer $name
      set figures {}
    } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio: +([0-9.]+)} $line -> value]} {
      lappend figures $value
    } elseif {[regexp {^\s+Required ratio: +([0-9.]+)} $line -> value]} {
      lappend figures $value [expr {[string match *VIOLATED* $line] ? "violated" : "met"}]
    }
  }
  print_figures $stage $net $pin $layer $figures
  close $channel
}

# views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(ANTENNA_PROBE_LEF)
read_def $::env(ANTENNA_CASE_DEF)
source $platform/make_tracks.tcl

# hand-routed wires
report_stage routed

# OpenROAD's repair crashes on wires that have no global routes behind them, so the hand wires are dropped and the
# router routes the nets again.
# Metal3 is the top layer, so no jumper can be placed above a violation on it.
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal Metal2-Metal3
global_route
report_stage global

# repair on global routes
repair_antennas sg13g2_antennanp
report_stage repaired

# detailed route
detailed_route
report_stage detailed

# repair on detailed routes
repair_antennas sg13g2_antennanp
detailed_route
report_stage final

puts "antenna_pin_case complete"
