# Fanout trees of the repair, rebuilt with the fewest buffers and inverters that the fanout limit allows
#
# The flow's repairs left trees of buffers and inverters below many drivers: repair_design split high fanouts, and
# repair_timing rebuffered with inverter pairs, aiming at global-route estimates with margin. A tree is the driver's
# net and every repair cell reachable below it through repair cells; its sinks are the other pins on those nets, each
# with the polarity that it receives (inverted or not). A rebuilt tree keeps every sink's polarity: the inverted
# sinks hang below one inverter. Each driver of the new tree drives at most 8 pins, the Liberty's fanout limit.
#
# Sinks are gathered level by level: each group is the item farthest from the root and its nearest neighbours, at
# most 8, and gets a buffer, which counts as an item of the level above. A level makes only as many groups as bring
# the items under the driver's limit (or groups them all), so the tree has about the fewest cells that the limit
# allows and the depth of a balanced tree. Each new cell then stands at the median of its loads and its driver; the
# root's own cells stand beside the root (ECO_TREE_REACH), and longer wires than ECO_TREE_SPAN between new cells get
# repeaters. The new cells start at the smallest size and grow until their nets keep the capacitance share of the
# other changes and a slew of ECO_TREE_SLEW at the slow corner.
#
# The analysis builds each tree in a trial and keeps it only if every sink keeps both margins (or loses nothing),
# and writes what it kept to trees.tsv, which the apply step rebuilds unchanged with the same procedures.

proc tree_is_repair {inst} {
  set name [$inst getName]
  if {![regexp {^(rebuffer|split|fanout|max_cap|load_slew|max_length|wire)\d+$} $name]} {
    return 0
  }
  if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
    return 0
  }
  if {[info exists ::protected] && [dict exists $::protected $name]} {
    return 0
  }
  return 1
}

proc tree_is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_pin_xy {iterm} {
  set position [$iterm getAvgXY]
  if {[lindex $position 0]} {
    return [lrange $position 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree below a net: its repair cells, its inner nets and its sinks ({pin polarity x y}). Empty if the tree
# reaches a port or has no repair cell.
proc tree_collect {net} {
  set cells {}
  set nets {}
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current polarity
    if {[llength [$current getBTerms]]} {
      return {}
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_is_repair $inst]} {
        set out [tree_output $inst]
        if {$out eq "NULL"} {
          return {}
        }
        lappend cells [$inst getName]
        lappend nets [$out getName]
        lappend queue [list $out [expr {$polarity ^ [tree_is_inverter $inst]}]]
      } else {
        lappend sinks [list [$iterm getInst] [$iterm getMTerm] $polarity {*}[tree_pin_xy $iterm]]
      }
    }
  }
  if {![llength $cells]} {
    return {}
  }
  set named {}
  foreach sink $sinks {
    lassign $sink inst mterm polarity x y
    lappend named [list [$inst getName]/[$mterm getName] $polarity $x $y]
  }
  return [dict create cells $cells nets $nets sinks $named]
}

# The fewest cells that a tree with these sinks needs at a fanout of 8.
proc tree_least {sinks} {
  set inverted 0
  foreach sink $sinks {
    incr inverted [lindex $sink 1]
  }
  set count [expr {max(0, int(ceil(([llength $sinks] - 8) / 7.0)))}]
  if {$inverted && !$count} {
    set count 1
  }
  return $count
}

# Plan a tree: a list of new cells {name master x y input_net output_net loads}, where each load is a sink's pin
# or a new cell's name; the first cell whose input is the root net hangs on the root.
proc tree_group {items reference limit cell_name_proc plan_var} {
  upvar $plan_var plan
  lassign $reference rx ry
  # level by level, so that the depth stays that of a balanced tree: a level gathers only the items that it starts
  # with, and as few groups as bring the items under the driver's limit, or all of them in groups of 8
  while {[llength $items] > $limit} {
    set count [llength $items]
    set groups [expr {int(ceil(($count - $limit) / 7.0))}]
    set final [expr {$groups <= $count / 8}]
    if {!$final} {
      set groups [expr {int(ceil($count / 8.0))}]
    }
    set free [dict create]
    set index 0
    foreach item $items {
      dict set free $index $item
      incr index
    }
    set made {}
    for {set group 0} {$group < $groups && [dict size $free]} {incr group} {
      # in the last level, the groups shrink so that the driver ends exactly at its limit
      set left [expr {[dict size $free] + [llength $made]}]
      if {$final && $left <= $limit} {
        break
      }
      set need [expr {$final ? min(8, $left - $limit + 1) : 8}]
      # the item farthest from the root, and its nearest neighbours
      set far -1
      set seed_index -1
      dict for {index item} $free {
        set distance [expr {abs([lindex $item 1] - $rx) + abs([lindex $item 2] - $ry)}]
        if {$distance > $far} {
          set far $distance
          set seed_index $index
        }
      }
      set seed [dict get $free $seed_index]
      set near {}
      dict for {index item} $free {
        if {$index != $seed_index} {
          lappend near [list $index [expr {abs([lindex $item 1] - [lindex $seed 1]) + abs([lindex $item 2] - [lindex $seed 2])}]]
        }
      }
      set chosen [list $seed_index]
      foreach entry [lrange [lsort -integer -index 1 [lsort -integer -index 0 $near]] 0 [expr {$need - 2}]] {
        lappend chosen [lindex $entry 0]
      }
      set loads {}
      set sx 0
      set sy 0
      foreach index $chosen {
        set item [dict get $free $index]
        lappend loads [lindex $item 0]
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
        dict unset free $index
      }
      set x [expr {$sx / [llength $chosen]}]
      set y [expr {$sy / [llength $chosen]}]
      set name [$cell_name_proc]
      lappend plan [list $name sg13g2_buf_1 $x $y {} {} $loads]
      lappend made [list $name $x $y]
    }
    set items [concat $made [dict values $free]]
  }
  return $items
}

# root_limit is the number of pins that the root drives at most: 8 for the fewest cells, or 1 (2 with inverted sinks)
# for a tree whose root drives only new cells beside it.
proc tree_plan {root_xy sinks cell_name_proc root_limit} {
  set positive {}
  set negative {}
  foreach sink $sinks {
    lassign $sink pin polarity x y
    if {$polarity} {
      lappend negative [list $pin $x $y]
    } else {
      lappend positive [list $pin $x $y]
    }
  }
  set plan {}
  set top {}
  if {[llength $negative]} {
    set below [tree_group $negative $root_xy 8 $cell_name_proc plan]
    set sx 0
    set sy 0
    set loads {}
    foreach item $below {
      lappend loads [lindex $item 0]
      incr sx [lindex $item 1]
      incr sy [lindex $item 2]
    }
    set x [expr {$sx / [llength $below]}]
    set y [expr {$sy / [llength $below]}]
    set name [$cell_name_proc]
    lappend plan [list $name sg13g2_inv_1 $x $y {} {} $loads]
    lappend positive [list $name $x $y]
  }
  tree_group $positive $root_xy [expr {[llength $negative] ? $root_limit - 1 : $root_limit}] $cell_name_proc plan
  # the nets: each new cell drives a net of its own name, and each cell's input is its parent's net
  set parent [dict create]
  foreach cell $plan {
    foreach load [lindex $cell 6] {
      dict set parent $load [lindex $cell 0]
    }
  }
  # Each new cell moves to the median of its loads and its driver, which is where a star of Manhattan wires from it
  # is shortest; a few rounds let the levels settle on each other.
  set where [dict create]
  foreach sink $sinks {
    dict set where [lindex $sink 0] [lrange $sink 2 3]
  }
  foreach cell $plan {
    dict set where [lindex $cell 0] [lrange $cell 2 3]
  }
  for {set round 0} {$round < 4} {incr round} {
    set moved {}
    foreach cell $plan {
      set name [lindex $cell 0]
      set points {}
      foreach load [lindex $cell 6] {
        lappend points [dict get $where $load]
      }
      lappend points [expr {[dict exists $parent $name] ? [dict get $where [dict get $parent $name]] : $root_xy}]
      set xs [lsort -integer [lmap point $points {lindex $point 0}]]
      set ys [lsort -integer [lmap point $points {lindex $point 1}]]
      set middle [expr {[llength $points] / 2}]
      set x [lindex $xs $middle]
      set y [lindex $ys $middle]
      # The root's own cells stand beside it, so that the root, which keeps its size, drives a short net, and the
      # new cells, which grow as they need, drive the long ones.
      if {![dict exists $parent $name]} {
        lassign $root_xy rx ry
        set reach [expr {$::env(ECO_TREE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
        set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$distance > $reach} {
          set x [expr {$rx + round(($x - $rx) * double($reach) / $distance)}]
          set y [expr {$ry + round(($y - $ry) * double($reach) / $distance)}]
        }
      }
      dict set where $name [list $x $y]
      lset cell 2 $x
      lset cell 3 $y
      lappend moved $cell
    }
    set plan $moved
  }
  # Wires between new cells longer than ECO_TREE_SPAN get repeaters, evenly spaced along them, as the repair's own
  # trees have on their long nets.
  set span [expr {$::env(ECO_TREE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set repeated {}
  set repeaters {}
  foreach cell $plan {
    lassign $cell name master x y input output loads
    set new_loads {}
    foreach load $loads {
      if {![dict exists $parent $load] || [lsearch -exact -index 0 $plan $load] < 0} {
        lappend new_loads $load
        continue
      }
      lassign [dict get $where $load] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      set count [expr {int($distance / $span)}]
      set next $load
      for {set step $count} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        set repeater [$cell_name_proc]
        set rx [expr {$x + round(($lx - $x) * $fraction)}]
        set ry [expr {$y + round(($ly - $y) * $fraction)}]
        lappend repeaters [list $repeater sg13g2_buf_1 $rx $ry {} {} [list $next]]
        dict set parent $next $repeater
        set next $repeater
      }
      dict set parent $next $name
      lappend new_loads $next
    }
    lset cell 6 $new_loads
    lappend repeated $cell
  }
  set plan [concat $repeated $repeaters]
  set result {}
  foreach cell $plan {
    lassign $cell name master x y input output loads
    set input [expr {[dict exists $parent $name] ? "[dict get $parent $name]_net" : ""}]
    lappend result [list $name $master $x $y $input ${name}_net $loads]
  }
  return $result
}

# Takes the old tree out and builds the planned one. Root loads that the plan leaves on the root stay there.
# Each pin is moved with the timer's own commands, so that a trial can take it back.
proc tree_build {root_net tree plan} {
  set block [ord::get_db_block]
  set root_name [$root_net getName]
  set names [dict create]
  foreach cell $plan {
    dict set names [lindex $cell 0] 1
  }
  # old cells out: their sinks go to the root net first, then to the new cells
  foreach name [dict get $tree cells] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        disconnect_pin [$net getName] $name/[[$iterm getMTerm] getName]
      }
    }
    delete_instance $name
  }
  foreach name [dict get $tree nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        disconnect_pin $name $pin
        connect_pin $root_name $pin
      }
      delete_net $name
    }
  }
  # new cells and nets
  foreach cell $plan {
    lassign $cell name master x y input output loads
    make_instance $name $master
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    make_net $output
  }
  foreach cell $plan {
    lassign $cell name master x y input output loads
    set out_pin [expr {[string match *inv* $master] ? "Y" : "X"}]
    connect_pin $output $name/$out_pin
    connect_pin [expr {$input eq "" ? $root_name : $input}] $name/A
    foreach load $loads {
      if {[dict exists $names $load]} {
        continue
      }
      disconnect_pin $root_name $load
      connect_pin $output $load
    }
  }
}

# Grows each new cell, leaves first, until its net keeps the shares of the limits that the other changes keep.
proc tree_size {plan} {
  set steps {1 2 4 8 16}
  foreach cell [lreverse $plan] {
    lassign $cell name master
    regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> kind strength
    set out_pin $name/[expr {$kind eq "sg13g2_inv" ? "Y" : "X"}]
    foreach size $steps {
      if {$size < $strength} {
        continue
      }
      if {$size != $strength} {
        replace_cell $name ${kind}_$size
      }
      set capacitance [get_property [get_nets -of_objects [get_pins $out_pin]] capacitance]
      if {$capacitance <= 0.5 * 0.3 * $size && [slews_fit $out_pin]
          && [get_property [get_pins $out_pin] slew_max] <= $::env(ECO_TREE_SLEW)} {
        break
      }
    }
  }
}

# The plan with each cell's size as it now stands
proc tree_sized_plan {plan} {
  set block [ord::get_db_block]
  set result {}
  foreach cell $plan {
    lset cell 1 [[[$block findInst [lindex $cell 0]] getMaster] getName]
    lappend result $cell
  }
  return $result
}

# The timer keeps the extracted wires of a net whose pins change and estimates only the new branches. The nets of a
# rebuilt tree are estimated whole from the placement instead, as the buffer removals' merged nets are.
proc tree_estimate {root_name plan} {
  foreach name [concat [list $root_name] [lmap cell $plan {lindex $cell 5}]] {
    est::estimate_parasitic_net [get_nets $name]
  }
}
