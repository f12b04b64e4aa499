# Power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails rise by stacked vias to upright TopMetal1 straps, which are the slice's supply pins. Horizontal Metal5
# straps run under TopMetal1 across the whole core, over the SRAMs too.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# The Metal5 straps sit in the middle of a row (offset 1.89 um from a row edge), clear of the rails' via stacks.
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.6 -pitch 37.8 -offset 1.89 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM supply pins
# The SRAMs' supply pins are upright Metal4 bars over their whole height; a macro grid adds only the vias up to the
# Metal5 straps that cross them.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_cells "^[[$inst getMaster] getName]\$"
    }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_cells] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
