# vpu_slice 160 MHz grade, functional mode for sign-off

# scan off
# The functional mode holds both test inputs low, so that the clock gates, scan muxes and SRAM enables take their
# mission paths.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/vpu_slice_160.sdc
