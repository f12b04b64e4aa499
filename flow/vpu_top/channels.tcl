# logic out of the channels

# The channels hold repeaters only, but legalization pushes cells from a crowded channel mouth into the channels'
# rows. We hold the repeaters where they are, close the channels to every other cell and legalize again, so that
# only the stray cells move, back into the spine.
proc repeater {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_slice"} {
    lappend slices [$inst getBBox]
  }
}
set channel_left [tcl::mathfunc::min {*}[lmap box $slices {$box xMax}]]
set channel_right [tcl::mathfunc::max {*}[lmap box $slices {$box xMin}]]
set channels {}
foreach box $slices {
  if {[$box xMax] == $channel_left} {
    lappend channels [list $channel_left [$box yMin] $channel_right [$box yMax]]
  }
}

set held {}
set strays {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel left bottom right top
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      if {[repeater $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      } else {
        lappend strays [$inst getName]
      }
    }
  }
}

if {[llength $strays]} {
  set closed {}
  foreach channel $channels {
    lappend closed [create_blockage -region [lmap value $channel {$block dbuToMicrons $value}]]
  }
  detailed_placement
  foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "channels: [llength $strays] stray cells moved to the spine, [llength $held] repeaters kept"
