# Procedures that the injection ECO's sessions share

source [file join [file dirname [info script]] .. eco session.tcl]

proc inject_read {db} {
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
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  if {[file extension $db] eq ".def"} {
    read_def $db
  } else {
    read_db $db
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  foreach script $::env(ECO_ROUTE_TCL) {
    source $script
  }
  set ::block [ord::get_db_block]
}

# Names in the database escape brackets; the netlists and the cone patch do not.
proc plain {name} {
  string map {\\ ""} $name
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_location {term} {
  if {[$term getTypeName] eq "dbBTerm"} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  inst_center [$term getInst]
}

proc is_filler {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

# the cells and nets that the ECO made or changed, kept in the database's properties between sessions
proc record {kind names} {
  set property [odb::dbStringProperty_find $::block inject_$kind]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $::block inject_$kind [join $names " "]
  } else {
    $property setValue [join [lsort -unique [concat [$property getValue] $names]] " "]
  }
}

proc recorded {kind} {
  set property [odb::dbStringProperty_find $::block inject_$kind]
  if {$property eq "NULL"} {
    return {}
  }
  $property getValue
}

# supplies of a new cell
proc connect_supplies {inst} {
  foreach term [$inst getITerms] {
    switch [$term getSigType] {
      POWER {$term connect [$::block findNet VDD]}
      GROUND {$term connect [$::block findNet VSS]}
    }
  }
}

# Legal place for a new cell in the fill nearest a point: the cell takes the place of whole fillers, and what the
# fillers covered beyond it is filled again with new fillers, so that no other cell moves and the fill stays whole.
proc place_in_fill {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  set best_cost inf
  foreach row $::rows {
    lassign $row row_y origin_x site count orient fills
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost} continue
    # runs of abutting fillers in this row
    set run_start -1
    set run_end -1
    set run {}
    foreach fill [concat $fills [list {inf inf {}}]] {
      lassign $fill fx fw fname
      if {$fx ne "inf" && $fx == $run_end} {
        set run_end [expr {$fx + $fw}]
        lappend run $fill
        continue
      }
      if {$run_start >= 0 && $run_end - $run_start >= $width} {
        # the site of the run nearest x, and the sites where the cell starts or ends on a filler's edge
        set nearest [expr {max($run_start, min($run_end - $width, $x - $width / 2))}]
        set lefts [list [expr {$run_start + (($nearest - $run_start) / $site) * $site}]]
        foreach edge $run {
          lassign $edge ex ew
          lappend lefts $ex [expr {$ex + $ew - $width}]
        }
        foreach left $lefts {
          if {$left < $run_start || $left + $width > $run_end} continue
          set cost [expr {abs($left + $width / 2 - $x) + $dy + $::fill_penalty * [refill_count $run $left [expr {$left + $width}]]}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row_y $left $orient $run]
          }
        }
      }
      if {$fx eq "inf"} break
      set run_start $fx
      set run_end [expr {$fx + $fw}]
      set run [list $fill]
    }
  }
  if {$best eq {}} {
    error "no room in the fill for [$inst getName]"
  }
  lassign $best row_y left orient run
  set right [expr {$left + $width}]
  set removed {}
  set gaps {}
  foreach fill $run {
    lassign $fill fx fw fname
    if {$fx + $fw <= $left || $fx >= $right} continue
    lappend removed $fname
    if {$fx < $left} {
      lappend gaps [list $fx $left]
    }
    if {$fx + $fw > $right} {
      lappend gaps [list $right [expr {$fx + $fw}]]
    }
    odb::dbInst_destroy [$::block findInst $fname]
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  set added {}
  foreach gap $gaps {
    lassign $gap from to
    while {$from < $to} {
      foreach filler $::fill_masters {
        if {[$filler getWidth] <= $to - $from} break
      }
      set name inject_fill_[incr ::fill_count]
      set cell [odb::dbInst_create $::block $filler $name]
      $cell setOrient $orient
      $cell setLocation $from $row_y
      $cell setPlacementStatus PLACED
      connect_supplies $cell
      lappend added $name
      set from [expr {$from + [$filler getWidth]}]
    }
  }
  index_fill
  record removed_fillers $removed
  record added_fillers $added
  return [list $removed $added]
}

# fillers needed again around a cell placed from left to right over a run of fillers
proc refill_count {run left right} {
  set count 0
  foreach fill $run {
    lassign $fill fx fw
    if {$fx + $fw <= $left || $fx >= $right} continue
    foreach gap [list [expr {$fx < $left ? $left - $fx : 0}] [expr {$fx + $fw > $right ? $fx + $fw - $right : 0}]] {
      foreach filler $::fill_masters {
        set width [$filler getWidth]
        incr count [expr {$gap / $width}]
        set gap [expr {$gap % $width}]
      }
    }
  }
  return $count
}

# rows with their fillers, sorted by x
proc index_fill {} {
  set by_row [dict create]
  foreach inst [$::block getInsts] {
    if {![is_filler $inst]} continue
    lassign [$inst getLocation] fx fy
    dict lappend by_row $fy [list $fx [[$inst getMaster] getWidth] [$inst getName]]
  }
  set ::rows {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    set fills {}
    if {[dict exists $by_row $origin_y]} {
      set row_end [expr {$origin_x + [$row getSiteCount] * [$row getSpacing]}]
      foreach fill [dict get $by_row $origin_y] {
        if {[lindex $fill 0] >= $origin_x && [lindex $fill 0] < $row_end} {
          lappend fills $fill
        }
      }
    }
    lappend ::rows [list $origin_y $origin_x [$row getSpacing] [$row getSiteCount] [$row getOrient] \
      [lsort -integer -index 0 $fills]]
  }
}

proc setup_fill {} {
  # A new filler costs as much as this many database units of distance from the aimed place.
  set ::fill_penalty [expr {$::env(INJECT_FILL_PENALTY) * 1000}]
  set ::fill_count [llength [recorded added_fillers]]
  set ::fill_masters {}
  foreach name $::env(ECO_FILL_CELLS) {
    lappend ::fill_masters [[ord::get_db] findMaster $name]
  }
  set ::fill_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $::fill_masters]
  index_fill
}

proc worst {side} {
  expr {[sta::worst_slack_cmd $side] * 1e9}
}
