# rows around the slices and coefficient tables

# The halo keeps the top's cells off the macros' pin edges, so that the router can reach every pin.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 5

# repeater islands
# Full rows along a channel cost its vertical tracks twice, through the cells' pins and through the via stacks that
# join every rail to the TopMetal1 straps, and the AXI4-Lite and test bus then overflowed the south channel. We keep
# the channel's rows only in a few short islands, evenly spaced along it, so that the bus runs on clear tracks between
# them.
set island_count 6
set island_height 45.0

set block [ord::get_db_block]
set west_right {}
set east_left {}
set slice_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpu_slice"} continue
  set box [$inst getBBox]
  lappend west_right [$box xMax]
  lappend east_left [$box xMin]
  lappend slice_rows [list [$box yMin] [$box yMax]]
}
set channel_left [tcl::mathfunc::min {*}$west_right]
set channel_right [tcl::mathfunc::max {*}$east_left]

set islands {}
set half [expr {[$block micronsToDbu $island_height] / 2}]
foreach span [lsort -unique $slice_rows] {
  lassign $span bottom top
  set step [expr {($top - $bottom) / double($island_count)}]
  for {set index 0} {$index < $island_count} {incr index} {
    set middle [expr {$bottom + ($index + 0.5) * $step}]
    lappend islands [list [expr {$middle - $half}] [expr {$middle + $half}]]
  }
}

set removed 0
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $channel_left || [$box xMax] > $channel_right} continue
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach island $islands {
    lassign $island low high
    if {$middle >= $low && $middle <= $high} {
      set inside 1
    }
  }
  if {$inside} {
    incr kept
  } else {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "channels: [llength $islands] repeater islands of $kept rows in all, $removed rows removed"
