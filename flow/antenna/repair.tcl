# antenna repair of the top's open layout, where its check with the slices' figures or the flat deck finds a fault

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(ECO_APPROVED_TCL)
set_dont_use $approved_dont_use
read_db $::env(ANTENNA_OPEN_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] .. eco session.tcl]
foreach script $::env(ECO_ROUTE_TCL) {
  source $script
}

# A database read from DEF carries no global connection rules, so the supply rules are given again for the new
# diodes, buffers and fillers.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

set block [ord::get_db_block]
set out $::env(ECO_OUT)
set diode_master $::env(ANTENNA_DIODE)
file mkdir $out

proc worst {side} {
  expr {[sta::worst_slack_cmd $side] * 1e9}
}

proc diodes {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::diode_master} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# the check with the slices' figures, its violating nets written to a file
proc antenna_check {name} {
  set count [check_antennas -report_file $::out/$name.rpt]
  puts [format "%s: %d nets break the antenna rules, %d diodes" $name $count [llength [diodes]]]
  return $count
}

set start_diodes [diodes]
set open_count [antenna_check open]

# diodes where the flat deck found a gate over the limit on the open layout, or sign-off's check a pin
# The deck reads the merged GDS, where a slice's gates and drivers lie in its own wires. A gate of the top gets its
# diode beside it. A gate inside a slice gets it on the top's net beside the slice's pin, a spine step away from the
# slice's edge, as release 1.0 placed them. A pin that both tables name gets one diode.
set spine_step 12.0
set diode_cell [[ord::get_db] findMaster $diode_master]
set flat_diodes 0
global_route -start_incremental
set placed [dict create]
foreach table_file $::env(ANTENNA_DIODE_TABLES) {
  set table [open $table_file]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "kind\t*" $line]} {
      continue
    }
    lassign [split $line \t] kind net_name owner pin x y
    if {[dict exists $placed [list $net_name $owner $pin]]} {
      continue
    }
    dict set placed [list $net_name $owner $pin] 1
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "$table_file names the net $net_name, which the layout does not hold"
    }
    if {$kind eq "slice"} {
      set slice [$block findInst $owner]
      set iterm [$slice findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        error "$table_file puts $owner/$pin on $net_name, which the layout does not"
      }
      set pin_box [$iterm getBBox]
      set slice_box [$slice getBBox]
      set x [ord::dbu_to_microns [$pin_box xMin]]
      set y [ord::dbu_to_microns [$pin_box yMin]]
      if {[$pin_box yMin] < ([$slice_box yMin] + [$slice_box yMax]) / 2} {
        set y [expr {$y - $spine_step}]
      } else {
        set y [expr {$y + $spine_step}]
      }
    } elseif {$kind ne "cell"} {
      error "$table_file has the kind $kind, which is not read"
    }
    set inst [odb::dbInst_create $block $diode_cell "flat_antenna_$flat_diodes"]
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr flat_diodes
  }
  close $table
}
if {$flat_diodes} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match flat_antenna_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}
global_route -end_incremental
if {$flat_diodes} {
  detailed_route -droute_end_iter 64 -verbose 0 -skip_antennas -output_drc $out/route_drc.rpt
}
puts "placed $flat_diodes diodes where the flat deck or sign-off's check found a fault"
set open_count [antenna_check flat_diodes]

# repair where the check fails, bridges first and then diodes
# Both cures leave every net that passes as it is. The router's own cure is kept out of the plain routes, since it
# may also add repeaters or load gates, which are not changes of this stage.
set round 0
set count $open_count
while {$count > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  detailed_route -droute_end_iter 64 -verbose 0 -bridge_antennas -output_drc $out/route_drc.rpt
  set count [antenna_check bridged_$round]
  if {$count == 0} {
    break
  }
  repair_antennas $diode_master -diode_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -droute_end_iter 64 -verbose 0 -skip_antennas -output_drc $out/route_drc.rpt
  set count [antenna_check repaired_$round]
}
if {$count > 0} {
  error "$count nets still break the antenna rules after $round rounds of repair"
}

# extracted timing, as the release 1.1 stage reads it
eco_extract $out
puts [format "routed: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]
eco_endpoints $out/routed.tsv "worst slack per endpoint of the routed and extracted layout, in ns"
report_checks -path_delay max -group_path_count 20 -format end -digits 4
report_checks -path_delay min -group_path_count 60 -format end -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 4

# last misses, under the floors and with the cells of release 1.1's stage
proc hold_fixed_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^(clkbuf_|clkload|axi_clk_delay|input\d|output\d|port_buffer|scan_in_|scan_out_|scan_input)} $name]
        || [$master isBlock] || [$master isSequential] || [regexp {(lgcp|antenna|tie|fill)} [$master getName]]} {
      set_dont_touch [get_cells $name]
    }
  }
}
set setup_miss [expr {[worst max] < $::env(ECO_SETUP_FLOOR)}]
set hold_miss [expr {[worst min] < $::env(ECO_HOLD_FLOOR)}]
if {$setup_miss || $hold_miss} {
  hold_fixed_cells
  set count_before [llength [$block getInsts]]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_remap \
      -skip_cell_moves -skip_last_gasp -skip_buffer_removal -skip_vt_swap
  }
  for {set hold_round 0} {$hold_round < 4 && [worst min] < $::env(ECO_HOLD_FLOOR)} {incr hold_round} {
    set ends {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_FLOOR)] {
      lappend ends [get_full_name [$path pin]]
    }
    foreach end $ends {
      unset_dont_touch [get_cells -of_objects [get_pins $end]]
      insert_buffer -load_pins [get_pins $end] -buffer_cell sg13g2_buf_1 -buffer_name antenna_hold \
        -net_name antenna_hold_net
    }
    hold_fixed_cells
    puts [format "hold round %d: %d ends under the floor, one buffer each; worst hold %.4f ns" \
      $hold_round [llength $ends] [worst min]]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0 -bridge_antennas -output_drc $out/route_drc.rpt
  puts "repair of the last misses: [expr {[llength [$block getInsts]] - $count_before}] cells added"
  if {[antenna_check after_timing] > 0} {
    error "the timing repair left nets that break the antenna rules"
  }
  eco_extract $out
  puts [format "after repair: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]
  eco_endpoints $out/repaired.tsv "worst slack per endpoint after the repair of the last misses, in ns"
}

# fillers and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
antenna_check final
set final_diodes [diodes]
set kept 0
foreach name $final_diodes {
  if {[lsearch -exact $start_diodes $name] >= 0} {
    incr kept
  }
}
puts [format "final: %d instances, %d diodes (%d kept, %d added)" [llength [$block getInsts]] \
  [llength $final_diodes] $kept [expr {[llength $final_diodes] - $kept}]]
write_db $::env(ECO_DB_OUT)
