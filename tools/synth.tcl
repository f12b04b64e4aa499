# Synthesis of one level with gatesyn; tools.mk passes the level's files and settings in the environment.

set top $env(DESIGN_NAME)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries
# The standard cells come first, because the first Liberty sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# approved cell list
source $env(APPROVED_TCL)
set_dont_use $approved_dont_use
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# sources
# A hardened partition below this level is a black box, timed by the Liberty view among SYNTH_LIBS.
set rtl_options {}
foreach directory $env(SYNTH_INCLUDE_DIRS) {
    lappend rtl_options -include $directory
}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_RTL)

# register policy
# Registers keep their names and polarity, and constant or equal ones stay, so that the sign-off check of the
# netlist against the RTL can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
