# Timing of a placed or routed stage at one corner, with the flow's constraints

foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
}
read_db $::env(SLICE_DB)

# The placed slice has an ideal clock and placement parasitics, the routed one its tree and extracted parasitics.
set routed [expr {[info exists ::env(SLICE_STAGE)] && $::env(SLICE_STAGE) eq "routed"}]
set ::clock_tree_built $routed
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SLICE_SPEF)
    read_spef $::env(SLICE_SPEF)
} else {
    estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
puts [format "mean clock arrival %.3f ns" [mean_clock_arrival clk]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
