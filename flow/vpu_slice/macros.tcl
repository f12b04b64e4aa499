# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMs by lane and kind
# A scratchpad is the SRAM with a second port (B); the lane comes from the instance path.
set scratchpad {}
set checkpoint {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {lane_?([ab])[._/]} [$inst getName] -> lane]} {
        utl::error FLW 101 "macro [$inst getName] belongs to no lane"
    }
    if {[$master findMTerm B_ADDR\[0\]] ne "NULL"} {
        dict set scratchpad $lane $inst
    } else {
        dict set checkpoint $lane $inst
    }
}
foreach lane {a b} {
    if {![dict exists $scratchpad $lane] || ![dict exists $checkpoint $lane]} {
        utl::error FLW 102 "lane $lane needs one scratchpad and one checkpoint bank"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap_down {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Every SRAM has its pins on one long edge. All four face their lane's logic band, so lane A's scratchpad (north)
# and lane B's checkpoint stay R0 and the other two are mirrored (MX). None is turned, so that their upright Metal4
# supply pins cross the Metal5 straps. The scratchpads (and, stacked, the checkpoint banks) share the east edge,
# which leaves the west end of the south edge to the ports. Rows, and so the macros, lie on a grid of row heights from the die's lower edge.
set site_width 0.48
set row_height 3.78
set die_bottom [ord::dbu_to_microns [[$block getDieArea] yMin]]

# scratchpads along the north and south edges
lassign [macro_size [dict get $scratchpad a]] scratchpad_width scratchpad_height
set scratchpad_x [snap_down [expr {$core_right - $scratchpad_width}] $core_left $site_width]
set north_y [snap_down [expr {$core_top - $scratchpad_height}] $die_bottom $row_height]
set south_y [expr {$die_bottom + ceil(($core_bottom - $die_bottom) / $row_height - 1e-6) * $row_height}]
place_macro -macro_name [[dict get $scratchpad a] getName] -location [list $scratchpad_x $north_y] -orientation R0 -exact
place_macro -macro_name [[dict get $scratchpad b] getName] -location [list $scratchpad_x $south_y] \
    -orientation MX -exact

# checkpoint banks in the middle, by the arrangement that the level's config.mk names (SLICE_MACRO_ARRANGEMENT)
#   stacked (release 1.0): back to back, centred under the scratchpads
#   side_by_side: in one row across the middle, lane A's to the west and lane B's to the east, with the two
#     keep-outs between them, so that each lane band runs the core's full width
set arrangement stacked
if {[info exists ::env(SLICE_MACRO_ARRANGEMENT)] && $::env(SLICE_MACRO_ARRANGEMENT) ne ""} {
    set arrangement $::env(SLICE_MACRO_ARRANGEMENT)
}
lassign [macro_size [dict get $checkpoint a]] checkpoint_width checkpoint_height
if {$arrangement eq "stacked"} {
    set checkpoint_x [snap_down [expr {$scratchpad_x + ($scratchpad_width - $checkpoint_width) / 2}] $core_left $site_width]
    set middle_y [snap_down [expr {($core_bottom + $core_top) / 2}] $die_bottom $row_height]
    place_macro -macro_name [[dict get $checkpoint a] getName] -location [list $checkpoint_x $middle_y] -orientation MX -exact
    place_macro -macro_name [[dict get $checkpoint b] getName] \
        -location [list $checkpoint_x [expr {$middle_y - $checkpoint_height}]] -orientation R0 -exact
} elseif {$arrangement eq "side_by_side"} {
    set gap 20.16
    set west_x [snap_down [expr {($core_left + $core_right) / 2 - $checkpoint_width - $gap / 2}] $core_left $site_width]
    set east_x [expr {$west_x + $checkpoint_width + $gap}]
    set row_y [snap_down [expr {($core_bottom + $core_top - $checkpoint_height) / 2}] $die_bottom $row_height]
    place_macro -macro_name [[dict get $checkpoint a] getName] -location [list $west_x $row_y] -orientation MX -exact
    place_macro -macro_name [[dict get $checkpoint b] getName] -location [list $east_x $row_y] -orientation R0 -exact
} else {
    utl::error FLW 103 "unknown macro arrangement $arrangement"
}

foreach inst [concat [dict values $scratchpad] [dict values $checkpoint]] {
    $inst setPlacementStatus FIRM
}
