# slices and coefficient tables

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# x extent of an instance's signal pins, in microns
proc pin_span {name} {
  set left Inf
  set right -Inf
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set left [expr {min($left, [microns [$box xMin]])}]
    set right [expr {max($right, [microns [$box xMax]])}]
  }
  return [list $left $right]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# slices
# The north row is placed R0 and the south row MX, so that the pins on every slice's south edge face the spine.
# The north-west slice is put on the Metal2 tracks, and the east column follows it by whole track pitches, so that
# every slice's pins stay on the tracks and the channel is never wider than 40 um.
set slices [instances_of vpu_slice]
if {[llength $slices] != 4} {
  error "expected four vpu_slice instances, found [llength $slices]"
}
set slice_master [[ord::get_db] findMaster vpu_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
lassign $slices slice_nw slice_ne slice_sw slice_se

place_macro -macro_name $slice_nw -orientation R0 -location [list $core_left [expr {$core_top - $slice_height}]]
set west_x [microns [[[$block findInst $slice_nw] getBBox] xMin]]
set north_y [microns [[[$block findInst $slice_nw] getBBox] yMin]]
set track_pitch [microns [[[[ord::get_db] getTech] findLayer Metal2] getPitch]]
set east_x [expr {$west_x + floor(($slice_width + 40.0) / $track_pitch) * $track_pitch}]
set south_y $core_bottom

place_macro -macro_name $slice_ne -orientation R0 -location [list $east_x $north_y] -exact
place_macro -macro_name $slice_sw -orientation MX -location [list $west_x $south_y] -exact
place_macro -macro_name $slice_se -orientation MX -location [list $east_x $south_y] -exact

set channel_left [microns [[[$block findInst $slice_nw] getBBox] xMax]]
set channel_right [microns [[[$block findInst $slice_ne] getBBox] xMin]]
set spine_bottom [microns [[[$block findInst $slice_sw] getBBox] yMax]]
set spine_top [microns [[[$block findInst $slice_nw] getBBox] yMin]]
puts [format "slices %.2f x %.2f um, channel %.2f um, spine %.2f um" $slice_width $slice_height \
  [expr {$channel_right - $channel_left}] [expr {$spine_top - $spine_bottom}]]
if {$east_x + $slice_width > $core_right} {
  error "the east column of slices does not fit in the core"
}

# TopMetal1 over the slices
# The slices' abstract leaves TopMetal1 open between their own supply straps. An obstruction over each slice keeps
# the top's TopMetal1 straps and signal wires out, so that both stay in the spine and the channels.
set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# channels
# The channels hold repeaters only. Soft blockages keep global placement out and still let repair put buffers there.
foreach {bottom top} [list $south_y $spine_bottom $spine_top $core_top] {
  create_blockage -soft -region [list $channel_left $bottom $channel_right $top]
}

# coefficient tables
# Both tables lie in the west half of the spine, lane A's against its north edge (R0) and lane B's against its south
# edge (MX), so that their pins face the distributor in the middle of the spine. They keep clear of the slices'
# pin segments, and a strip at the west edge is left to the sample registers.
set tables [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $tables] != 2} {
  error "expected two coefficient tables, found [llength $tables]"
}
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set sample_strip 60.0
set pin_clearance 20.0
set edge_gap 2.0

lassign [pin_span $slice_nw] pins_left pins_right
set table_x [expr {$core_left + $sample_strip}]
if {$table_x + $table_width + $pin_clearance > $pins_left} {
  set table_x [expr {$pins_right + $pin_clearance}]
}
if {$table_x + $table_width > $channel_left} {
  error "no room for the coefficient tables between the sample registers and the west slices' pins"
}

lassign $tables table_a table_b
place_macro -macro_name $table_a -orientation R0 \
  -location [list $table_x [expr {$spine_top - $edge_gap - $table_height}]]
place_macro -macro_name $table_b -orientation MX \
  -location [list $table_x [expr {$spine_bottom + $edge_gap}]]

foreach name [concat $slices $tables] {
  [$block findInst $name] setPlacementStatus FIRM
}
