# ECO analysis of a released routed database, timed with parasitics extracted as sign-off extracts them
#
# Every candidate is judged on the released layout alone, and what it decides is written as lists that the ECO
# applies unchanged. Slack is read at the slow corner for setup and the fast corner for hold, with the flow's
# constraints (scan_en and scan_mode free), which time the functional and the shift paths in one session.

# design and parasitics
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
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out
source [file join [file dirname [info script]] session.tcl]
eco_extract $out/released
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set tie_fanout $::env(ECO_TIE_FANOUT)
set tie_distance [expr {round($::env(ECO_TIE_DISTANCE) * [$block getDbUnitsPerMicron])}]
set tie_alone $::env(ECO_TIE_ALONE)
set summary [open $out/summary.txt w]

proc note {args} {
  puts $::summary [join $args]
  puts [join $args]
}

proc pin_slack {pin side} {
  set slack [get_property [get_pins $pin] slack_$side]
  if {$slack eq "" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

# Delay that a buffer's removal takes from the early paths through it at each corner, over both edges. The early
# arrivals are the fast corner's; the late ones are the slow corner's with the late derate, brought back to the
# early derate.
proc buffer_delay {name corner} {
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set delay 0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_${side}_$edge]
    set out [get_property [get_pins $name/X] arrival_${side}_$edge]
    if {$in ne "" && $out ne "" && abs($in) < 1e6 && abs($out) < 1e6} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  if {$corner eq "slow"} {
    set delay [expr {$delay * 0.95 / 1.05}]
  }
  return $delay
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The slew on a net at the slow corner stays within the share of the limits that the flow's repairs aim for: a
# quarter of the cells' 2.5074 ns at the driver, and 60% of the SRAMs' 0.5952 ns at a macro's input.
proc slews_fit {driver_pin} {
  if {[get_property [get_pins $driver_pin] slew_max] > 0.25 * 2.5074} {
    return 0
  }
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver_pin]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [get_property $pin slew_max] > 0.6 * 0.5952} {
      return 0
    }
  }
  return 1
}

proc is_port_net {net} {
  expr {[llength [$net getBTerms]] > 0}
}

proc worst {side} {
  # the timer's own unit is the second
  expr {[sta::worst_slack_cmd $side] * 1e9}
}

note "level $::env(ECO_LEVEL)"
note [format "session worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]
note "hold margin $hold_margin ns, setup margin $setup_margin ns"

# protected cells
# The clock tree, clock gates, port buffers, their neighbours at the ports, antenna diodes and macros stay as they
# are, so that the tree, the ports' drive and the pins' electrical view are the released ones.
set protected [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(clkbuf_|clkload|axi_clk_delay|input\d|output\d|port_buffer|scan_in_|scan_out_|scan_input|ANTENNA|slice_antenna)} $name]
      || [regexp {(lgcp|antenna|fill|decap|tap)} $master_name]} {
    dict set protected $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[is_port_net $net] || [$net getSigType] eq "CLOCK"} {
      dict set protected $name 1
    }
  }
}
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set driver [$block findNet [get_full_name $net]]
  set driver [driver_of $driver]
  if {$driver ne ""} {
    dict set protected [[$driver getInst] getName] 1
  }
}
set protected_kinds [dict create]
foreach name [dict keys $protected] {
  dict incr protected_kinds [[[$block findInst $name] getMaster] getName]
}
note "protected cells [dict size $protected]: [lsort -stride 2 -index 1 -integer -decreasing $protected_kinds]"

# hold buffers
# Each hold buffer is taken out in a trial, cheapest first: the layout tool estimates the merged net from the
# placement, and the removal stays only if every path through the driver keeps the hold margin at both corners
# (or loses nothing where it was already below) and the setup margin. What stays is listed, and the whole session
# is taken back at the end of the analysis.
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $protected [$inst getName]]} {
    set name [$inst getName]
    lappend holds [list $name [buffer_delay $name fast]]
  }
}
begin_trial
set hold_list [open $out/hold_buffers.tsv w]
puts $hold_list "# generated by flow/eco/analysis.tcl: hold buffers of the released layout, tried one by one; slack at the driver in ns"
puts $hold_list "instance\tmaster\tdriver\thold_before\thold_after\tsetup_after\tdecision"
set hold_removed 0
foreach entry [lsort -real -index 1 $holds] {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  set driver [driver_of [[$inst findITerm A] getNet]]
  set master [[$inst getMaster] getName]
  set decision keep
  set driver_name port
  set hold_before 0
  set hold_after 0
  set setup_after 0
  if {$driver ne "" && ![is_port_net [[$inst findITerm A] getNet]] && ![is_port_net [[$inst findITerm X] getNet]]
      && [llength [[[$inst findITerm A] getNet] getITerms]] - 2 + [llength [[[$inst findITerm X] getNet] getITerms]] - 1 <= 8} {
    set driver_name [[$driver getInst] getName]
    set driver_pin $driver_name/[[$driver getMTerm] getName]
    set hold_before [pin_slack $driver_pin min]
    begin_trial
    remove_buffers $name
    set hold_after [pin_slack $driver_pin min]
    set setup_after [pin_slack $driver_pin max]
    if {$setup_after >= $setup_margin && ($hold_after >= $hold_margin || $hold_after >= $hold_before - 0.001)
        && [slews_fit $driver_pin]} {
      end_trial -keep
      set decision remove
      incr hold_removed
    } else {
      end_trial -undo
    }
  }
  puts $hold_list [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%s" $name $master $driver_name \
    $hold_before $hold_after $setup_after $decision]
}
close $hold_list
note "hold buffers [llength $holds], removable $hold_removed"
note [format "with the hold buffers out: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]

# repair buffers
# Each repair buffer is tried the same way, after the hold buffers: the removal stays only if the driver's paths keep
# both margins, the net stays within the fanout limit and half of the driver's capacitance limit, and the driver's
# slew stays under a quarter of the kit's transition limit. The session is taken back at the end.
proc capacitance_limit {master} {
  if {[regexp {_(\d+)$} $master -> strength]} {
    return [expr {0.3 * $strength}]
  }
  return 0.3
}


set repair_list [open $out/repair_buffers.tsv w]
puts $repair_list "# generated by flow/eco/analysis.tcl: repair buffers of the released layout, tried one by one; slacks in ns, capacitance in pF, slew in ns"
puts $repair_list "instance\tmaster\tdriver\tfanout\tcapacitance\tslew\tsetup_after\thold_after\tdecision"
set repair_count 0
set repair_removed 0
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(rebuffer|split|fanout|max_cap|load_slew|max_length|wire)\d+$} $name]
      && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $protected $name]} {
    lappend candidates $name
  }
}
foreach name $candidates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  incr repair_count
  set master [[$inst getMaster] getName]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set driver [driver_of $in_net]
  set driver_name port
  set fanout [expr {[llength [$in_net getITerms]] - 2 + [llength [$out_net getITerms]] - 1}]
  set capacitance 0
  set slew 0
  set setup_after 0
  set hold_after 0
  set decision keep
  if {$driver ne "" && ![is_port_net $in_net] && ![is_port_net $out_net]} {
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    set driver_master [[$driver_inst getMaster] getName]
    set driver_pin $driver_name/[[$driver getMTerm] getName]
    set free [expr {![[$driver_inst getMaster] isBlock] && ![regexp {^(clkbuf_|clkload|axi_clk_delay)} $driver_name]
      && ![regexp {(tie|lgcp)} $driver_master]}]
    # The estimate of the merged net can fall short of its route, which follows the two old wires, so the old
    # wires' extracted capacitance must also fit.
    set extracted [expr {[get_property [get_nets [$in_net getName]] capacitance] + [get_property [get_nets [$out_net getName]] capacitance]
      - [get_property [get_property [get_pins $name/A] liberty_port] capacitance]}]
    if {$free && $fanout <= 8 && $extracted <= 0.5 * [capacitance_limit $driver_master]} {
      set hold_before [pin_slack $driver_pin min]
      begin_trial
      remove_buffers $name
      set capacitance [expr {max($extracted, [get_property [get_nets -of_objects [get_pins $driver_pin]] capacitance])}]
      set slew [get_property [get_pins $driver_pin] slew_max]
      set setup_after [pin_slack $driver_pin max]
      set hold_after [pin_slack $driver_pin min]
      if {$capacitance <= 0.5 * [capacitance_limit $driver_master] && [slews_fit $driver_pin] && $setup_after >= $setup_margin
          && ($hold_after >= $hold_margin || $hold_after >= $hold_before - 0.001)} {
        end_trial -keep
        set decision remove
        incr repair_removed
      } else {
        end_trial -undo
      }
    }
  }
  puts $repair_list [format "%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $name $master $driver_name $fanout $capacitance \
    $slew $setup_after $hold_after $decision]
}
close $repair_list
note "repair buffers $repair_count, removable $repair_removed"

# tie cells
# Each load of a tie cell is a gate input that only needs a steady level. Ties are taken from the lower left. Each
# one that is still free is kept with its own loads and takes over the loads of the free ties nearest to it, as long
# as every load stays within the distance limit and the kept tie within the fanout limit; the ties left without
# loads go. Pins that set a macro's mode or enable one of its ports keep a tie of their own, so that no shared wire
# can carry a glitch to them.
set tie_list [open $out/ties.tsv w]
puts $tie_list "# generated by flow/eco/analysis.tcl: each tie load that moves, with the tie cell that serves it after the ECO"
puts $tie_list "load\ttie_before\ttie_after\tdistance_um"
set tie_before 0
set tie_after 0
set tie_kept {}
foreach master {sg13g2_tiehi sg13g2_tielo} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr tie_before
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    set alone 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        foreach pattern $tie_alone {
          if {[string match $pattern $load]} {
            set alone 1
          }
        }
      }
    }
    if {$net eq "NULL" || $alone || [is_port_net $net] || [dict exists $protected [$inst getName]]} {
      incr tie_after
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set tie_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
    set tie_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
    set tie_loads($name) {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set position [$iterm getAvgXY]
        if {[lindex $position 0]} {
          set x [lindex $position 1]
          set y [lindex $position 2]
        } else {
          set load_box [[$iterm getInst] getBBox]
          set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
          set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
        }
        lappend tie_loads($name) [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
      }
    }
    lappend ties [list $name $tie_x($name) $tie_y($name)]
  }
  set ties [lsort -integer -index 1 [lsort -integer -index 2 $ties]]
  set free [dict create]
  foreach tie $ties {
    dict set free [lindex $tie 0] 1
  }
  foreach tie $ties {
    set keeper [lindex $tie 0]
    if {![dict exists $free $keeper]} {
      continue
    }
    dict unset free $keeper
    lappend tie_kept $keeper
    incr tie_after
    set count [llength $tie_loads($keeper)]
    set near {}
    dict for {other unused} $free {
      set reach 0
      foreach load $tie_loads($other) {
        set reach [expr {max($reach, abs($tie_x($keeper) - [lindex $load 1]) + abs($tie_y($keeper) - [lindex $load 2]))}]
      }
      if {$reach <= $tie_distance} {
        lappend near [list $other $reach]
      }
    }
    foreach entry [lsort -integer -index 1 $near] {
      lassign $entry other reach
      if {$count + [llength $tie_loads($other)] > $tie_fanout} {
        continue
      }
      incr count [llength $tie_loads($other)]
      dict unset free $other
      foreach load $tie_loads($other) {
        set distance [expr {abs($tie_x($keeper) - [lindex $load 1]) + abs($tie_y($keeper) - [lindex $load 2])}]
        puts $tie_list [format "%s\t%s\t%s\t%.2f" [lindex $load 0] $other $keeper \
          [expr {$distance / double([$block getDbUnitsPerMicron])}]]
      }
    }
  }
}
close $tie_list
note "tie cells $tie_before, after sharing $tie_after (fanout up to $tie_fanout, within $::env(ECO_TIE_DISTANCE) um)"

# fanout trees: their roots
# What is left of the repair's trees is rebuilt after the downsizing (below). Their roots are found now, so that the
# downsizing keeps their drivers' size.
source [file join [file dirname [info script]] trees.tcl]
set ::tree_counter 0
proc tree_cell_name {} {
  incr ::tree_counter
  return eco_tree$::tree_counter
}
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  # The outputs of a block (an SRAM or a slice) keep their trees: a trial reads only a block root's slew, and an
  # SRAM's Liberty allows 64 fF where a rebuilt tree at one of its outputs came to 66 fF in sign-off.
  if {$driver eq "" || [tree_is_repair [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [tree_is_repair [$iterm getInst]]} {
      lappend roots [$net getName]
      break
    }
  }
}

# downsizing
# Sizing keeps every wire, so the slack of each change is read on the same parasitics. The layout tool's own power
# recovery chooses the sizes on the session with the buffers already out, with the protected cells held, and gives
# away no slack below the margins. Only the sizes it chose are listed; the session is then taken back whole.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
note [format "with the buffers out: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]
# Cells that drive paths within 0.1 ns of the hold margin are held as well, and so are the other loads of their
# nets, whose pins set the drivers' delay, because the recovery reads hold only after it has chosen a size. Sizes
# that still leave a path under the hold margin are taken back after the recovery.
set held [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $protected $name]} {
    dict set held $name 1
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # Drivers of the SRAMs' inputs keep their size too: a smaller one would raise the slew at the macro's pin
    # towards its limit of 0.5952 ns, and the recovery would then insert buffers, which the lists cannot carry.
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        dict set held $name 1
      }
    }
    if {[pin_slack $name/[[$iterm getMTerm] getName] min] < $hold_margin + 0.1} {
      dict set held $name 1
      foreach load [[$iterm getNet] getITerms] {
        dict set held [[$load getInst] getName] 1
      }
    }
  }
}
# Drivers of the nets that a removed buffer merges keep their size as well: the merged net is only estimated here,
# and a smaller driver on an estimated wire misjudged setup by up to 0.2 ns once the net was routed.
foreach list {hold_buffers.tsv repair_buffers.tsv} {
  set channel [open $out/$list]
  while {[gets $channel line] >= 0} {
    set field [split $line \t]
    if {[lindex $field end] eq "remove" && [$block findInst [lindex $field 2]] ne "NULL"} {
      dict set held [lindex $field 2] 1
    }
  }
  close $channel
}
# The drivers of the repair's trees keep their size too, since the trees are rebuilt on them afterwards.
foreach root_name $roots {
  set driver [driver_of [$block findNet $root_name]]
  if {$driver ne ""} {
    dict set held [[$driver getInst] getName] 1
  }
}
set hold_near [expr {[dict size $held] - [dict size $protected]}]
foreach name [dict keys $held] {
  set_dont_touch [get_cells $name]
}
note "held for hold, for SRAM inputs and on merged nets: $hold_near cells"
repair_timing -recover_power 100 -setup_margin $::env(ECO_RECOVERY_MARGIN) -hold_margin $hold_margin -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_remap -skip_cell_moves -skip_vt_swap
note [format "after recovery: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]

# The recovery can also insert a few buffers where its own sizes cost setup. Those are taken out again, since the
# lists carry sizes alone.
set inserted {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend inserted [$inst getName]
  }
}
note "buffers inserted by the recovery and taken out: [llength $inserted] $inserted"
# remove_buffers with no argument strips every buffer, so an empty list must never reach it
if {[llength $inserted]} {
  remove_buffers {*}$inserted
}

# Where a path now misses a margin (the recovery reads hold only after it has chosen its sizes, and setup before the
# inserted buffers went), every size that it changed on the path's nets, drivers and loads alike, is taken back,
# worst path first.
proc resized_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] ne [[$inst getMaster] getName]} {
      lappend names $name
    }
  }
  return $names
}
proc take_back {side margin} {
  set taken 0
  for {set round 0} {$round < 1000 && [worst $side] < $margin} {incr round} {
    set resized_now [dict create]
    foreach name [resized_names] {
      dict set resized_now $name 1
    }
    set undone 0
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          continue
        }
        foreach other [get_pins -quiet -of_objects $net] {
          set cell [get_full_name [get_cells -of_objects $other]]
          if {[dict exists $resized_now $cell]} {
            replace_cell $cell [dict get $::before $cell]
            dict unset resized_now $cell
            incr undone
          }
        }
      }
    }
    if {!$undone} {
      break
    }
    incr taken $undone
  }
  return $taken
}
set back_setup [take_back max $::env(ECO_RECOVERY_MARGIN)]
set back_hold [take_back min $hold_margin]
note [format "sizes taken back: %d for setup, %d for hold; worst setup %.4f ns, worst hold %.4f ns" $back_setup $back_hold \
  [worst max] [worst min]]
set resize_list [open $out/resize.tsv w]
puts $resize_list "# generated by flow/eco/analysis.tcl: cells resized by the power recovery, with the setup margin kept"
puts $resize_list "instance\tbefore\tafter\tarea_before_um2\tarea_after_um2"
set resized 0
set area_saved 0.0
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    set old_master [[ord::get_db] findMaster $old]
    set old_area [expr {[$old_master getWidth] * [$old_master getHeight] / $micron2}]
    set new_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $micron2}]
    puts $resize_list [format "%s\t%s\t%s\t%.4f\t%.4f" $name $old $new $old_area $new_area]
    incr resized
    set area_saved [expr {$area_saved + $old_area - $new_area}]
  }
}
close $resize_list
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
note [format "resized %d cells, %.1f um2 less" $resized $area_saved]
# Only sizes are listed, so a recovery that added or removed a cell would leave the lists short of what it timed.
if {$added != 0} {
  error "the power recovery left [expr {abs($added)}] cells added or removed, which the lists cannot carry"
}
# fanout trees
# What is left of the repair's trees is rebuilt with the fewest cells that the fanout limit allows (trees.tcl), one
# tree at a time in a trial: a tree stays rebuilt only if every sink keeps both margins (or loses nothing), and the
# root and every new cell keep the slew and capacitance shares that the buffer removals keep. This comes last, on
# the sizes that the recovery chose, since the recovery estimates the nets that it finds changed anew, with wires
# taken worse than the placement's, and would misjudge the rebuilt trees.
# The trees' nets are estimated from the placement with the platform's wire resistance and capacitance per layer, as
# the flow estimated them, in place of the technology LEF's defaults, which read a third as much. On the released
# nets of the top, these estimates came to 0.96 of sign-off's extracted slow-corner wire capacitance in the median
# (10th to 90th percentile 0.78 to 1.50).
source $::env(ECO_SETRC)
# The cells held for the recovery are free again: the trees move pins of some of them to other nets.
foreach name [dict keys $held] {
  unset_dont_touch [get_cells $name]
}
set tree_list [open $out/trees.tsv w]
puts $tree_list "# generated by flow/eco/analysis.tcl: fanout trees rebuilt, each as the cells and nets that go and the cells that replace them"
puts $tree_list "root\tkind\tname\tmaster\tx\ty\tinput\toutput\tloads"
set tree_report [open $out/trees_tried.tsv w]
puts $tree_report "# generated by flow/eco/analysis.tcl: every fanout tree of the repair with more cells than its sinks need; slacks in ns at its sinks"
puts $tree_report "root\tsinks\tinverted\tcells_before\tcells_least\tcells_after\tsetup_after\thold_after\tdecision"
set tree_cells_before 0
set tree_cells_after 0
set tree_new_cells {}
foreach root_name $roots {
  set net [$block findNet $root_name]
  if {$net eq "NULL"} {
    continue
  }
  set tree [tree_collect $net]
  if {![llength $tree]} {
    continue
  }
  set sinks [dict get $tree sinks]
  set old [llength [dict get $tree cells]]
  set least [tree_least $sinks]
  if {$old <= $least} {
    continue
  }
  set inverted 0
  foreach sink $sinks {
    incr inverted [lindex $sink 1]
  }
  set driver [driver_of $net]
  set driver_inst [$driver getInst]
  set driver_pin [$driver_inst getName]/[[$driver getMTerm] getName]
  set slack_before [dict create]
  foreach sink $sinks {
    set pin [lindex $sink 0]
    dict set slack_before $pin [list [pin_slack $pin max] [pin_slack $pin min]]
  }
  # The plan with the fewest cells is tried first; if it fails, a plan whose root drives only new cells beside it,
  # as long as that still saves a cell.
  set decision ""
  set why_all {}
  set worst_setup 1e6
  set worst_hold 1e6
  foreach root_limit [list 8 [expr {$inverted ? 2 : 1}]] {
    set counter_before $::tree_counter
    set plan [tree_plan [tree_pin_xy $driver] $sinks tree_cell_name $root_limit]
    if {[llength $plan] >= $old} {
      set ::tree_counter $counter_before
      break
    }
    begin_trial
    tree_build $net $tree $plan
    tree_estimate $root_name $plan
    tree_size $plan
    set fit 1
    set why {}
    if {![slews_fit $driver_pin]} {
      set fit 0
      lappend why root_slew
    }
    if {![[$driver_inst getMaster] isBlock]
        && [get_property [get_nets $root_name] capacitance] > 0.5 * [capacitance_limit [[$driver_inst getMaster] getName]]} {
      set fit 0
      lappend why root_capacitance
    }
    foreach cell $plan {
      set name [lindex $cell 0]
      set master [[[$block findInst $name] getMaster] getName]
      set out_pin $name/[expr {[string match *inv* $master] ? "Y" : "X"}]
      if {![slews_fit $out_pin] || [get_property [get_nets -of_objects [get_pins $out_pin]] capacitance] > 0.5 * [capacitance_limit $master]} {
        set fit 0
        lappend why cell_slew
      }
    }
    set worst_setup 1e6
    set worst_hold 1e6
    foreach sink $sinks {
      set pin [lindex $sink 0]
      lassign [dict get $slack_before $pin] setup_before hold_before
      set setup_after [pin_slack $pin max]
      set worst_setup [expr {min($worst_setup, $setup_after)}]
      if {$setup_after < $setup_margin && $setup_after < $setup_before - 0.001} {
        set fit 0
        lappend why setup
      }
    }
    # Hold is read with the trees' wires as fast as they may turn out: the least resistance of the routing layers and
    # the capacitance of the estimate's 10th percentile against extraction (ECO_HOLD_WIRE_RC). With the platform's
    # average resistance, a rebuilt tree's long net read 0.12 ns more hold at an SRAM input than it had once routed.
    lassign $::env(ECO_HOLD_WIRE_RC) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    tree_estimate $root_name $plan
    foreach sink $sinks {
      set pin [lindex $sink 0]
      lassign [dict get $slack_before $pin] setup_before hold_before
      set hold_after [pin_slack $pin min]
      set worst_hold [expr {min($worst_hold, $hold_after)}]
      if {$hold_after < $hold_margin && $hold_after < $hold_before - 0.001} {
        set fit 0
        lappend why hold
      }
    }
    source $::env(ECO_SETRC)
    tree_estimate $root_name $plan
    if {$fit} {
      set plan [tree_sized_plan $plan]
      end_trial -keep
      set decision rebuild
      incr tree_cells_before $old
      incr tree_cells_after [llength $plan]
      foreach name [dict get $tree cells] {
        puts $tree_list "$root_name\tremove\t$name\t\t\t\t\t\t"
      }
      foreach name [dict get $tree nets] {
        puts $tree_list "$root_name\tnet\t$name\t\t\t\t\t\t"
      }
      foreach cell $plan {
        lassign $cell name master x y input output loads
        puts $tree_list "$root_name\tcell\t$name\t$master\t$x\t$y\t$input\t$output\t[join $loads { }]"
        lappend tree_new_cells $name
      }
      break
    }
    end_trial -undo
    set ::tree_counter $counter_before
    lappend why_all "root_limit $root_limit: [join [lsort -unique $why] {, }]"
  }
  if {$decision eq ""} {
    set decision "keep ([join $why_all {; }])"
    set plan {}
  }
  puts $tree_report [format "%s\t%d\t%d\t%d\t%d\t%d\t%.4f\t%.4f\t%s" $root_name [llength $sinks] $inverted $old $least \
    [llength $plan] [expr {min($worst_setup, 1e3)}] [expr {min($worst_hold, 1e3)}] $decision]
}
close $tree_list
close $tree_report
note "fanout trees rebuilt: $tree_cells_before cells replaced by $tree_cells_after"
note [format "with the trees rebuilt: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]


report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 4
eco_endpoints $out/predicted.tsv "worst slack per endpoint with every listed change, as the analysis predicts it, in ns"
end_trial -undo
note [format "taken back: worst setup %.4f ns, worst hold %.4f ns" [worst max] [worst min]]

# endpoint slacks of the released layout, for the comparison with sign-off
eco_endpoints $out/endpoints.tsv "worst slack per endpoint of the released layout in the analysis session, in ns"
close $summary
