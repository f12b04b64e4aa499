# Flat timing of the top with every slice copy linked in, one mode and one corner a session

if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics
# Each slice copy takes the slice's own SPEF under its instance path, the top's nets take the top's SPEF.
read_spef $::env(FLAT_TOP_SPEF)
set blocks [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {get_full_name $cell}]]
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# constraints
# The SDC is read with the tree built, so that port delays count from the mean clock arrival of this layout.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The figures and arrivals take their final names only at the end, so that a session cut short leaves none.
set figures [open $::env(FLAT_OUT).txt.part w]
puts $figures "mode $::env(FLAT_MODE)"
puts $figures "corner $::env(FLAT_CORNER)"
puts $figures "blocks [llength $blocks] $blocks"

# annotation
# The two-port SRAMs' outputs on port A, the write port, drive nets without loads, and the spare gates' outputs are
# on no net at all, so neither needs parasitics. A name that cannot be found is counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
puts $figures "unannotated [llength $unannotated] [lrange $unannotated 0 4]"

# whole design
puts $figures [format "setup_wns %.4f" [worst_slack -max]]
puts $figures [format "setup_tns %.4f" [total_negative_slack -max]]
puts $figures [format "hold_wns %.4f" [worst_slack -min]]
puts $figures [format "hold_tns %.4f" [total_negative_slack -min]]
foreach {side delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $worst]} {
    puts $figures "${side}_end [get_full_name [get_property [lindex $worst 0] endpoint]]"
  }
}

# top-to-slice inputs
# Hold on the decoded slot and the verdict shows whether each slice clock pin leads the top's registers by the
# slice's insertion delay. The worst path into each endpoint counts once.
foreach block $blocks {
  foreach group {op vd} {
    set ends [find_timing_paths -path_delay min -through [get_pins $block/${group}_*] \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set worst ""
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    if {$worst eq ""} {
      puts $figures "hold_${group} $block none"
    } else {
      puts $figures [format "hold_%s %s %.4f %.4f %d" $group $block $worst $total [llength $ends]]
    }
  }
}
close $figures

# worst paths
set paths $::env(FLAT_OUT).rpt
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
  foreach block $blocks {
    report_checks -path_delay min -through [get_pins "$block/op_* $block/vd_*"] -format full_clock_expanded -digits 3
  }
}
set report [open $paths w]
puts $report $text
close $report

# clock arrivals
# Each register's rising-edge clock arrival, early and late, with the slice clock pins for reference. Macros and
# clock gates are left out, as they are no sinks of a level's tree.
set arrivals [open $::env(FLAT_OUT).tsv.part w]
puts $arrivals "clock\tkind\tpin\tearly\tlate"
proc write_arrival {channel clock kind pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  set name [get_full_name $pin]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    puts $channel "$clock\t$kind\t$name\tnone\tnone"
  } else {
    puts $channel [format "%s\t%s\t%s\t%.6f\t%.6f" $clock $kind $name $early $late]
  }
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $master is_macro] || [get_property $master is_memory]} continue
    write_arrival $arrivals $clock register $pin
  }
}
foreach block $blocks {
  write_arrival $arrivals clk block [get_pins $block/clk]
}
close $arrivals

file rename -force $::env(FLAT_OUT).txt.part $::env(FLAT_OUT).txt
file rename -force $::env(FLAT_OUT).tsv.part $::env(FLAT_OUT).tsv
