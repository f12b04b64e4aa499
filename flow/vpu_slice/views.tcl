# Liberty timing view of the slice at one corner

# Only this corner's libraries are loaded: with several, every view takes the slow corner's clock-to-output.
foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
}
read_db $::env(SLICE_DB)

# A routed slice is timed through its clock tree with extracted parasitics, so that the view carries the tree's
# insertion delay. The placed slice has an ideal clock and placement parasitics.
set routed [expr {$::env(SLICE_STAGE) eq "routed"}]
set ::clock_tree_built $routed
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's extraction rules are nominal. The slow and fast views take maximum and minimum RC as the
# nominal capacitance times 1.12 and 0.88, as sign-off does, written as the SPEF's capacitance unit.
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set nominal $::env(SLICE_SPEF).nominal
    write_spef $nominal
    set source [open $nominal]
    set spef [open $::env(SLICE_SPEF) w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {!$scaled && [string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $::env(SLICE_CAP_SCALE) PF"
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
    read_spef $::env(SLICE_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name vpu_slice_$::env(SLICE_CORNER) $::env(SLICE_VIEW)

# insertion delay
# The top leads each slice's clock pin by the mean arrival at the slice's registers, the point from which the
# slice's port budgets count.
if {$routed && [info exists ::env(SLICE_INSERTION)]} {
    set insertion [open $::env(SLICE_INSERTION) w]
    puts $insertion [format %.3f [mean_clock_arrival clk]]
    close $insertion
}
report_clock_skew -digits 3
puts [format "mean clock arrival %.3f ns" [mean_clock_arrival clk]]
