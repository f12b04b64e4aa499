# power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel position from the placed slices, counted from the core's west edge as the strap offsets are
set block [ord::get_db_block]
set west_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpu_slice"} {
    lappend west_edges [$block dbuToMicrons [[$inst getBBox] xMin]]
  }
}
set core_left [$block dbuToMicrons [[$block getCoreArea] xMin]]
set slice_width [$block dbuToMicrons [[[ord::get_db] findMaster vpu_slice] getWidth]]
set channel_left [expr {[tcl::mathfunc::min {*}$west_edges] + $slice_width - $core_left}]

# core grid
# Metal1 rails are fed from TopMetal1 straps, which the obstructions over the slices keep to the spine and the
# channels. The offset puts one VDD and VSS pair inside the rows of each channel, which start 10 um in from either
# slice edge. TopMetal2 straps cross the whole die and are the top's supply pins.
set strap_pitch 75.6
set channel_offset [expr {fmod($channel_left + 12.0, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 7.8 -pitch $strap_pitch -offset $channel_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $strap_pitch -offset 20.0
# Each rail meets a TopMetal1 strap through two via columns instead of a full array. The full array's via stacks
# close more of the channels' vertical tracks, which the AXI4-Lite and test bus needs.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices
# Each slice brings its supply on TopMetal1 straps, and the top joins them from its TopMetal2 straps.
define_pdn_grid -name slices -macro -cells vpu_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# coefficient tables
# The SRAM's supply pins run upright on Metal4, so Metal5 straps cross them and meet the spine's TopMetal1 straps.
define_pdn_grid -name tables -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
# The offset (to the first strap's centre line) spreads 23 straps evenly over the macro's 118.78 um height, so that
# none is cut short at its edge.
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.39
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}
