# Port placement

# Every port sits on the south edge, west of lane B's scratchpad and its keep-out, on the two upright layers. The
# top's spine runs along this edge.
set block [ord::get_db_block]
set keep_out 10.0

set south_macro {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$south_macro eq {} || [[$inst getBBox] yMin] < [[$south_macro getBBox] yMin]} {
            set south_macro $inst
        }
    }
}
if {$south_macro eq {}} {
    utl::error FLW 131 "no macro marks the end of the port segment"
}
set segment_begin [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set segment_end [expr {[ord::dbu_to_microns [[$south_macro getBBox] xMin]] - $keep_out}]

set ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend ports [$term getName]
    }
}
set_io_pin_constraint -pin_names $ports -region bottom:$segment_begin-$segment_end
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
