# Routing tracks

# Metal1 to Metal5 use the cells' own grid (0.48 um across the rows, 0.42 um along them) from the core origin. The
# kit's default tracks miss that grid, which costs the router a great deal of time.
set core [[ord::get_db_block] getCoreArea]
set x_offset [expr {fmod([ord::dbu_to_microns [$core xMin]], 0.48)}]
set y_offset [expr {fmod([ord::dbu_to_microns [$core yMin]], 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

# the supply layers keep the kit's pitches
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
