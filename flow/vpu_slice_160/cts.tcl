# SRAM clock lead, then release 1.0's repair after the clock tree

set ::clock_tree_built 1
read_sdc $::env(SLICE_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::lead_block [ord::get_db_block]
set ::lead_scene [lindex [lsearch -inline -all [lmap scene [sta::scenes] {$scene name}] *slow*] 0]
set ::lead_target $::env(SRAM_LEAD_TARGET)
set ::lead_tolerance 0.04
set ::lead_buffer sg13g2_buf_4
set ::lead_last_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

proc arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene $::lead_scene -digits 6 $pin_name]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# capture registers
# We walk forward from the read data pins through buffers and logic to the first registers.
proc capture_registers {sram read_port} {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$sram getITerms] {
    if {[string match "${read_port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

proc mean_arrival {registers} {
  set total 0.0
  foreach name $registers {
    set total [expr {$total + [arrival $name/CLK]}]
  }
  expr {$total / [llength $registers]}
}

# Tree nets above a pin, nearest first, each with the arrival at its driver's output.
proc ancestors {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend chain [list [$net getName] [arrival [[lindex [$net getBTerms] 0] getName]]]
      break
    }
    set inst [$driver getInst]
    lappend chain [list [$net getName] [arrival "[$inst getName]/[[$driver getMTerm] getName]"]]
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return $chain
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A tree buffer left with no load goes, with its net.
proc drop_if_unloaded {net} {
  if {[load_count $net] > 0} return
  set driver [driver_of $net]
  if {$driver ne ""} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

proc add_buffer {name source x y {cell ""}} {
  if {$cell eq ""} {
    set cell $::lead_buffer
  }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::lead_block $master $name]
  set output [odb::dbNet_create $::lead_block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

proc hang_on_chain {sram clocks tap length x y {last ""}} {
  set leaf $tap
  for {set count 1} {$count <= $length} {incr count} {
    set leaf [add_buffer [$sram getName]_lead$count $leaf $x $y [expr {$count == $length ? $last : ""}]]
  }
  foreach clock $clocks {
    $clock disconnect
    $clock connect $leaf
  }
  estimate_parasitics -placement
}

proc remove_chain {sram length} {
  set block $::lead_block
  for {set count $length} {$count >= 1} {incr count -1} {
    set inst [$block findInst [$sram getName]_lead$count]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# SRAM clock lead
# Each SRAM hangs on a buffer chain of its own, tapped from the tree net whose arrival best leaves room for the
# chain, so that it is clocked the planned lead ahead of the registers that capture its outputs.
set srams {}
foreach inst [$::lead_block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
foreach name [lsort $srams] {
  set sram [$::lead_block findInst $name]
  set clocks {}
  foreach port {A B} {
    if {[$sram findITerm ${port}_CLK] ne "NULL"} {
      lappend clocks [$sram findITerm ${port}_CLK]
    }
  }
  set read_port [expr {[$sram findITerm B_CLK] ne "NULL" ? "B" : "A"}]
  set read_pin [$sram findITerm ${read_port}_CLK]
  set registers [capture_registers $sram $read_port]
  if {![llength $registers]} {
    error "$name: no register captures its outputs"
  }
  set goal [expr {[mean_arrival $registers] - $::lead_target}]
  set tree [ancestors $read_pin]
  set box [$sram getBBox]
  set pin_box [$read_pin getBBox]
  set x [$pin_box xMin]
  set y [expr {[$pin_box yMin] < [$box yMin] + 2000 ? [$box yMin] - 4000 : [$box yMax] + 1000}]

  set old_nets [lsort -unique [lmap clock $clocks {$clock getNet}]]
  foreach clock $clocks {
    $clock disconnect
  }
  foreach net $old_nets {
    drop_if_unloaded $net
  }

  # Tap the latest tree net that leaves room for one buffer, and move up the tree while the buffer's own delay,
  # as measured, makes the SRAM late.
  set stage 0.12
  set tap ""
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set tap ""
    foreach entry $tree {
      lassign $entry net_name at
      set net [$::lead_block findNet $net_name]
      if {$net eq "NULL"} continue
      if {$at + $stage <= $goal + $::lead_tolerance && [load_count $net] < 8} {
        set tap $net
        set tap_arrival $at
        break
      }
    }
    if {$tap eq ""} {
      error "$name: no tree net early enough for a lead of $::lead_target ns"
    }
    hang_on_chain $sram $clocks $tap 1 $x $y
    set reached [arrival "$name/${read_port}_CLK"]
    if {$reached <= $goal + $::lead_tolerance} break
    set stage [expr {$reached - $tap_arrival}]
    remove_chain $sram 1
  }

  # Lengthen the chain, trying each size for the buffer next to the SRAM, and keep the chain that comes nearest
  # the goal.
  set best [list [expr {abs($reached - $goal)}] 1 ""]
  remove_chain $sram 1
  for {set length 1} {$length <= 6} {incr length} {
    foreach cell $::lead_last_buffers {
      hang_on_chain $sram $clocks $tap $length $x $y $cell
      set reached [arrival "$name/${read_port}_CLK"]
      remove_chain $sram $length
      if {abs($reached - $goal) < [lindex $best 0]} {
        set best [list [expr {abs($reached - $goal)}] $length $cell]
      }
    }
    if {$reached > $goal + $::lead_tolerance} break
  }
  lassign $best error length cell
  hang_on_chain $sram $clocks $tap $length $x $y $cell
  set reached [arrival "$name/${read_port}_CLK"]
  puts [format "sram lead %s: tap %s, %d buffers (last %s), registers %d, goal %.3f, reached %.3f, lead %.3f" $name \
    [$tap getName] $length [expr {$cell eq "" ? $::lead_buffer : $cell}] [llength $registers] $goal $reached [expr {$goal + $::lead_target - $reached}]]
}

detailed_placement
estimate_parasitics -placement

source $::env(SLICE_REPAIR_TCL)
