# vpu_top flow constraints of the 160 MHz grade with scan_en arriving 6 ns after the clock edge, too late for either branch

source constraints/vpu_top_160.sdc

set_input_delay {*}$core_edge -max 6.0 [get_ports scan_en]
