# sample-buffer flops beside their pins, then the scan chains

source [file join [file dirname [info script]] port_flops.tcl]
source $::env(TOP_SCAN_STITCH_TCL)
