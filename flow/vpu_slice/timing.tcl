# Slow-corner timing of a placed stage, with the flow's constraints and placement parasitics

foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
}
read_db $::env(SLICE_DB)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
