# vpu_top flow constraints of the 160 MHz grade with every path from scan_en cut, so that no endpoint is timed from it

source constraints/vpu_top_160.sdc

set_false_path -from [get_ports scan_en]
