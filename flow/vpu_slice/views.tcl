# Liberty timing view of the slice at one corner

# Only this corner's libraries are loaded: with several, every view takes the slow corner's clock-to-output.
foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
}
read_db $::env(SLICE_DB)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name vpu_slice_$::env(SLICE_CORNER) $::env(SLICE_VIEW)
