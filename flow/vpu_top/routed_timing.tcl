# timing of a stage behind the clock tree at one corner, with the flow's constraints

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed stage is extracted, an earlier one estimated from its placement.
if {$::env(TOP_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TOP_SPEF)
  read_spef $::env(TOP_SPEF)
} else {
  estimate_parasitics -placement
}

puts "corner $::env(TOP_CORNER), parasitics $::env(TOP_PARASITICS)"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

# hold buffers against all standard cells
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "hold cells %d, %.0f um2 of %.0f um2 standard-cell area (%.2f%%)" $hold_cells $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
