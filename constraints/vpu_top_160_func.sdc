# vpu_top 160 MHz grade, functional mode for sign-off

# scan off
# The functional mode holds both test inputs low, so that the clock gates and scan muxes take their mission paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/vpu_top_160.sdc
