# Worst setup and hold of the paths between clk and axi_clk in the routed top, one corner

foreach lib $::env(CROSSING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CROSSING_NETLIST)
link_design vpu_top
read_spef $::env(CROSSING_SPEF)
read_sdc $::env(CROSSING_SDC)

foreach {from to} {clk axi_clk axi_clk clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
    if {[llength $paths] == 0} {
      error "no $delay path from $from to $to"
    }
    set path [lindex $paths 0]
    puts [format "crossing %s %s %s %.4f %s %s" $from $to $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
