# Liberty timing view and parasitics of the routed top at one corner

# Only this corner's libraries are loaded: with several, every view takes the slow corner's clock-to-output.
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The platform's extraction rules are nominal. The slow and fast corners take maximum and minimum RC as the
# nominal capacitance times 1.12 and 0.88, the spread that sign-off's timing applies to these rules, written as
# the SPEF's capacitance unit so that every reader scales alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $::env(TOP_SPEF).nominal
write_spef $nominal
set source [open $nominal]
set spef [open $::env(TOP_SPEF) w]
set scaled 0
while {[gets $source line] >= 0} {
  if {!$scaled && [string match {\*C_UNIT *} $line]} {
    set line "*C_UNIT $::env(TOP_CAP_SCALE) PF"
    set scaled 1
  }
  puts $spef $line
}
close $source
close $spef
file delete $nominal
if {!$scaled} {
  error "no *C_UNIT line in the extracted SPEF"
}
read_spef $::env(TOP_SPEF)

write_timing_model -library_name vpu_top_$::env(TOP_CORNER) $::env(TOP_VIEW)

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
