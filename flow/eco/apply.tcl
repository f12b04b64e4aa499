# ECO on a released routed database: the analysis's lists, incremental routing, hold check, fillers

set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
# only the level's approved cells
source $::env(ECO_APPROVED_TCL)
set_dont_use $approved_dont_use
# The layout is read from its DEF with the LEFs that sign-off reads, as sign-off builds its own database.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# the released layout's parasitics, as the analysis extracted them
read_spef -corner slow $::env(ECO_LISTS)/released/slow.spef
read_spef -corner fast $::env(ECO_LISTS)/released/fast.spef
source [file join [file dirname [info script]] session.tcl]
foreach script $::env(ECO_ROUTE_TCL) {
  source $script
}

set block [ord::get_db_block]
set lists $::env(ECO_LISTS)
set out $::env(ECO_OUT)
file mkdir $out

proc rows {file} {
  set rows {}
  set channel [open $file]
  gets $channel
  gets $channel
  while {[gets $channel line] >= 0} {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $channel
  return $rows
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc worst {side} {
  # the timer's own unit is the second
  expr {[sta::worst_slack_cmd $side] * 1e9}
}

puts [format "before: worst setup %.4f ns, worst hold %.4f ns, %d instances" [worst max] [worst min] [llength [$block getInsts]]]
remove_fillers
global_route -start_incremental
set changed [dict create]

# buffers
set buffers {}
foreach row [rows $lists/hold_buffers.tsv] {
  if {[lindex $row end] eq "remove"} {
    lappend buffers [lindex $row 0]
  }
}
foreach row [rows $lists/repair_buffers.tsv] {
  if {[lindex $row end] eq "remove"} {
    lappend buffers [lindex $row 0]
  }
}
foreach name $buffers {
  foreach net [signal_nets [find_inst $name]] {
    dict set changed $net 1
  }
}
# remove_buffers with no argument strips every buffer, so an empty list must never reach it
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "removed [llength $buffers] buffers"

# shared ties
set moved 0
set emptied [dict create]
foreach row [rows $lists/ties.tsv] {
  lassign $row load before after
  if {$before eq $after} {
    continue
  }
  set slash [string last / $load]
  set iterm [[find_inst [string range $load 0 $slash-1]] findITerm [string range $load $slash+1 end]]
  set target NULL
  foreach tie_iterm [[find_inst $after] getITerms] {
    if {[$tie_iterm isOutputSignal]} {
      set target [$tie_iterm getNet]
    }
  }
  if {$iterm eq "NULL" || $target eq "NULL"} {
    error "tie load $load or its new tie $after is not connected as listed"
  }
  dict set changed [[$iterm getNet] getName] 1
  dict set changed [$target getName] 1
  $iterm disconnect
  $iterm connect $target
  dict set emptied $before 1
  incr moved
}
set ties_removed 0
foreach name [dict keys $emptied] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        error "tie $name still drives [$net getName]"
      }
      dict unset changed [$net getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr ties_removed
      break
    }
  }
}
puts "moved $moved tie loads, removed $ties_removed ties"

# sizes
set resized 0
foreach row [rows $lists/resize.tsv] {
  lassign $row name before after
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $before} {
    error "$name is [[$inst getMaster] getName], the list expects $before"
  }
  replace_cell $name $after
  foreach net [signal_nets $inst] {
    dict set changed $net 1
  }
  incr resized
}
puts "resized $resized cells"

# fanout trees, rebuilt as the analysis planned and sized them (trees.tcl), last as there
source [file join [file dirname [info script]] trees.tcl]
set tree_cells [dict create]
set tree_nets [dict create]
set tree_plans [dict create]
foreach row [rows $lists/trees.tsv] {
  lassign $row root kind name master x y input output loads
  switch -- $kind {
    remove { dict lappend tree_cells $root $name }
    net { dict lappend tree_nets $root $name }
    cell { dict lappend tree_plans $root [list $name $master $x $y $input $output [split $loads " "]] }
    default { error "trees.tsv: unknown kind $kind" }
  }
}
set tree_new_cells {}
# A tree whose sinks all fit on its root has no new cells, only cells that go.
dict for {root names} $tree_cells {
  set plan [expr {[dict exists $tree_plans $root] ? [dict get $tree_plans $root] : {}}]
  set net [$block findNet $root]
  if {$net eq "NULL"} {
    error "no net $root in the database"
  }
  set tree [dict create cells [dict get $tree_cells $root] nets [dict get $tree_nets $root]]
  foreach name [dict get $tree cells] {
    find_inst $name
  }
  foreach name [dict get $tree nets] {
    set inner [$block findNet $name]
    if {$inner ne "NULL" && [$inner getWire] ne "NULL"} {
      odb::dbWire_destroy [$inner getWire]
    }
  }
  if {[catch {tree_build $net $tree $plan} message]} {
    error "rebuilding the tree of $root: $message\n$::errorInfo"
  }
  dict set changed $root 1
  foreach cell $plan {
    dict set changed [lindex $cell 5] 1
    lappend tree_new_cells [lindex $cell 0]
  }
}
puts "rebuilt [dict size $tree_cells] fanout trees with [llength $tree_new_cells] cells"

# placement and wires
# Only the cells that changed size can overlap a neighbour; everything else keeps its place.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Resized cells that a rebuilt tree then took out are gone.
set tree_removed [dict create]
dict for {root names} $tree_cells {
  foreach name $names {
    dict set tree_removed $name 1
  }
}
foreach row [rows $lists/resize.tsv] {
  if {![dict exists $tree_removed [lindex $row 0]]} {
    [find_inst [lindex $row 0]] setPlacementStatus PLACED
  }
}
foreach name $tree_new_cells {
  [find_inst $name] setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $out/route_drc.rpt

# extracted timing, sign-off's way (session.tcl)
eco_extract $out
puts [format "routed: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]
eco_endpoints $out/routed.tsv "worst slack per endpoint of the routed and extracted ECO, in ns"
report_checks -path_delay max -group_path_count 20 -format end -digits 4
report_checks -path_delay min -group_path_count 60 -format end -digits 4
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 4

# last misses
# Where the extracted ECO falls under the setup or the hold floor, the layout tool's repair mends it on the extracted
# wires: setup by sizing and buffering without touching the clock, then hold by buffers. The clock tree, registers,
# port cells, ties and macros are held, every other cell stays where it is, and only new and changed cells move.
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
  # Hold is mended at each end under the floor with one buffer before its pin per round, which is what the few ends
  # that the ECO leaves there need: the layout tool's hold repair, run on the whole slice for two such ends, added
  # 196 buffers.
  for {set round 0} {$round < 4 && [worst min] < $::env(ECO_HOLD_FLOOR)} {incr round} {
    set ends {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_FLOOR)] {
      lappend ends [get_full_name [$path pin]]
    }
    foreach end $ends {
      # the end's own cell (a held register or macro) only gets a new net on this pin, and is held again below
      unset_dont_touch [get_cells -of_objects [get_pins $end]]
      insert_buffer -load_pins [get_pins $end] -buffer_cell sg13g2_buf_1 -buffer_name eco_hold -net_name eco_hold_net
    }
    hold_fixed_cells
    puts [format "hold round %d: %d ends under the floor, one buffer each; worst hold %.4f ns" $round [llength $ends] [worst min]]
  }
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr changed_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $out/route_drc.rpt
  puts "repair of the last misses: [expr {[llength [$block getInsts]] - $count_before}] cells added, $changed_cells new or resized"
  eco_extract $out
  puts [format "after repair: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]
  eco_endpoints $out/repaired.tsv "worst slack per endpoint after the repair of the last misses, in ns"
}

# fillers and supplies
# A database read from DEF carries no global connection rules, so the levels' supply rules are given again here
# for the new buffers and fillers.
filler_placement $::env(ECO_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_placement
puts [format "final: %d instances" [llength [$block getInsts]]]
write_db $::env(ECO_DB_OUT)
