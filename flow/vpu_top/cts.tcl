# clock balance, constraints and repair after the clock tree

proc area_of {names} {
  set block [ord::get_db_block]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc cell_names {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    $inst getName
  }
}

# text of the group that opens at the first brace after start
proc group_after {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set at $open} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $at]
        }
      }
    }
  }
  utl::error FLW 141 "unbalanced braces after character $start"
}

proc numbers {list} {
  split [string map {" " "" "\t" ""} $list] ,
}

# one clock-tree arc of the slice's clock pin, read from its table at the given slew
proc tree_arc {text pin_text kind slew} {
  set arc_at [string first ${kind}_clock_tree_path $pin_text]
  if {$arc_at < 0 || ![regexp -start [string first cell_rise $pin_text $arc_at] \
      {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $pin_text -> template values]} {
    return ""
  }
  set values [numbers $values]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set template_at [lindex [regexp -indices -inline "lu_table_template\\s*\\(\\s*$template\\s*\\)" $text] 0 0]
  if {$template_at eq "" || ![regexp {index_1\s*\(\s*"([^"]*)"} [group_after $text $template_at] -> index]} {
    utl::error FLW 144 "no index for the table $template"
  }
  set index [numbers $index]
  if {$slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set at 1} {$at < [llength $index]} {incr at} {
    set high [lindex $index $at]
    if {$slew <= $high} {
      set low [lindex $index $at-1]
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values $at-1] + $share * ([lindex $values $at] - [lindex $values $at-1])}]
    }
  }
  return [lindex $values end]
}

# The slice's view gives the spread of its registers' clock arrivals behind its clock pin as the min_clock_tree_path
# and max_clock_tree_path arcs, tabled by the slew at the pin. Its insertion delay is their middle, as the top's own
# registers count, read at the slew that the top's tree delivers.
proc slice_insertion {liberty slew} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set pin_at [lindex [regexp -indices -inline {pin\s*\(\s*"?clk"?\s*\)} $text] 0 0]
  if {$pin_at eq ""} {
    utl::error FLW 142 "no clk pin in $liberty"
  }
  set pin_text [group_after $text $pin_at]
  set arcs [lmap kind {min max} {
    set delay [tree_arc $text $pin_text $kind $slew]
    if {$delay eq ""} continue
    set delay
  }]
  if {![llength $arcs]} {
    utl::warn FLW 143 "$liberty gives the slice no insertion delay, so the slice pins are balanced with the registers"
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$arcs] / [llength $arcs]}
}

# rising clock edge at a pin in one corner, midway between early and late as the port budgets count it
proc pin_arrival {name clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 146 "no arrival of $clock at $name in corner $corner"
  }
  expr {($early + $late) / 2}
}

# rising slew at a pin in one corner, midway between early and late
proc pin_slew {name corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 6 [get_pins $name]]
  if {![regexp {\^\s*([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 145 "no slew at $name in corner $corner"
  }
  expr {($early + $late) / 2}
}

set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# AXI4-Lite clock against the core clock
# axi_clk is divided from clk outside the block and timed with it, so both trees must reach their registers at the
# same mean time. The AXI tree is far smaller and comes out earlier, so we delay it with buffers where its trunk from
# the pin ends and the tree begins. Buffers at the pin would crowd the first repeater island of the south channel.
set trunk [[ord::get_db_block] findBTerm axi_clk]
set trunk_net [$trunk getNet]
set trunk_end $trunk
while {1} {
  set loads [lmap term [$trunk_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  if {[llength $loads] != 1 || [[lindex $loads 0] getInst] eq "NULL"} break
  set next [[lindex $loads 0] getInst]
  set outputs [lmap term [$next getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} break
  set trunk_end $next
  set trunk_net [[lindex $outputs 0] getNet]
}
set trunk_box [$trunk_end getBBox]
set trunk_x [ord::dbu_to_microns [$trunk_box xMin]]
set trunk_y [ord::dbu_to_microns [$trunk_box yMin]]
set delay_stages 0
set step 0.0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
while {$gap > max(0.05, $step / 2) && $delay_stages < 24} {
  insert_buffer -net [$trunk_net getName] -buffer_cell sg13g2_buf_4 -buffer_name axi_clk_delay \
    -net_name axi_clk_delay -location [list $trunk_x $trunk_y]
  incr delay_stages
  estimate_parasitics -placement
  set closer [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set step [expr {$gap - $closer}]
  set gap $closer
}
if {$delay_stages} {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 147 [format "axi_clk: %d delay buffers behind its trunk, mean arrival %.3f ns against %.3f ns for clk" \
  $delay_stages [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]

# Port budgets count from the mean arrival, which has moved.
read_sdc $::env(TOP_CONSTRAINTS)
estimate_parasitics -placement

# slice clock pins that lead too far
# The tree builder balances a slice's pin by the clock-tree arcs of its view. Where those start at an SRAM that is
# clocked ahead on purpose, the pin can lead the top's registers by more than the slice's registers need, and then
# we delay that pin alone with buffers right before it, until it is within half the tolerance at the slow corner.
# A slice within the tolerance gets none.
set slice_tolerance 0.15
if {[info exists ::env(TOP_SLICE_INSERTION)]} {
  set slow_insertion [dict get $::env(TOP_SLICE_INSERTION) slow]
  set delayed 0
  foreach inst [get_cells -filter "ref_name == vpu_slice"] {
    set name [get_full_name $inst]
    set pin [[ord::get_db_block] findITerm $name/clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set stages 0
    set error [expr {[pin_arrival $name/clk clk slow] + $slow_insertion - [mean_clock_arrival clk slow]}]
    if {$error >= -$slice_tolerance} continue
    while {$error < -$slice_tolerance / 2 && $stages < 4} {
      insert_buffer -load_pins [list $name/clk] -buffer_cell sg13g2_buf_4 -buffer_name ${name}_clk_delay \
        -net_name ${name}_clk_delay -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
      incr stages
      estimate_parasitics -placement
      set error [expr {[pin_arrival $name/clk clk slow] + $slow_insertion - [mean_clock_arrival clk slow]}]
    }
    utl::info FLW 159 [format "%s/clk: %d delay buffers before the pin, %.3f ns off the top's registers at the slow corner" \
      $name $stages $error]
    incr delayed
  }
  if {$delayed} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# slice clock pins
# Each slice's pin must lead the top's registers by the slice's own insertion delay, so that the slice's registers
# clock with the top's. Each corner has its own view and its own delay.
# A slice whose SRAMs are clocked ahead of its registers on purpose has an SRAM at the low end of its clock-tree
# arcs, so its level gives the registers' own mean arrival for each corner in TOP_SLICE_INSERTION instead.
foreach corner {slow fast} liberty $::env(TOP_SLICE_LIBERTY) {
  set core_mean [mean_clock_arrival clk $corner]
  foreach inst [get_cells -filter "ref_name == vpu_slice"] {
    set name [get_full_name $inst]
    set arrival [pin_arrival $name/clk clk $corner]
    if {[info exists ::env(TOP_SLICE_INSERTION)]} {
      set insertion [dict get $::env(TOP_SLICE_INSERTION) $corner]
    } else {
      set insertion [slice_insertion $liberty [pin_slew $name/clk $corner]]
    }
    set error [expr {$arrival + $insertion - $core_mean}]
    utl::info FLW 148 [format "%s %s/clk at %.3f ns, insertion %.3f ns, registers %.3f ns against %.3f ns for the top" \
      $corner $name $arrival $insertion [expr {$arrival + $insertion}] $core_mean]
    if {abs($error) > $slice_tolerance} {
      utl::error FLW 149 [format "%s clocks %.3f ns away from the top's registers at the %s corner" $name $error $corner]
    }
  }
}

# setup, then hold at both corners
repair_timing_helper -setup
set before_hold [cell_names]
repair_timing_helper -hold
set known [dict create]
foreach name $before_hold {
  dict set known $name 1
}
set hold_cells [lmap name [cell_names] { if {[dict exists $known $name]} continue; set name }]
set cell_area [area_of [cell_names]]
set hold_area [area_of $hold_cells]
utl::info FLW 150 [format "hold repair: %d cells, %.0f um2 of %.0f um2 cell area (%.1f%%)" \
  [llength $hold_cells] $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

detailed_placement
source [file join [file dirname [info script]] channels.tcl]
check_placement -verbose
