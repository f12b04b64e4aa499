# Flat timing of scan_en into the capture cycle, its scan-flop branch apart from its SRAM-enable branch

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
read_spef $::env(FLAT_TOP_SPEF)
set blocks [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {get_full_name $cell}]]
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
}

# constraints
# The flow's functional constraints leave scan_en free, so its paths are timed at the functional clock as in the
# cycle that captures after shift. scan_mode stays free too, because it reaches only the reset gates, which lie on
# neither branch.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set figures [open $::env(FLAT_OUT).txt.part w]
puts $figures "mode capture"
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

# branch endpoints
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*" *]
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set branches [dict create \
  scan_flops [get_pins -of_objects $scan_flops -filter "name == SCE"] \
  sram_enables [get_pins -of_objects $srams -filter "name == A_MEN || name == B_MEN"]]

# Each endpoint counts once, with its worst path from scan_en, and goes to the slice copy that holds it or to the
# top.
proc block_of {pin blocks} {
  set name [get_full_name $pin]
  foreach block $blocks {
    if {[string match $block/* $name]} {
      return $block
    }
  }
  return top
}

set paths $::env(FLAT_OUT).rpt
set report [open $paths.part w]
dict for {branch pins} $branches {
  set ends {}
  if {[llength $pins]} {
    set ends [find_timing_paths -path_delay max -from [get_ports scan_en] -to $pins \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  }
  set worst [dict create]
  set counts [dict create]
  foreach end $ends {
    set block [block_of [get_property $end endpoint] $blocks]
    if {![dict exists $worst $block]} {
      dict set worst $block [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
    dict incr counts $block
  }
  if {[llength $ends]} {
    set first [lindex $ends 0]
    puts $figures [format "branch %s pins %d reached %d worst %.4f end %s" $branch [llength $pins] [llength $ends] \
                     [get_property $first slack] [get_full_name [get_property $first endpoint]]]
  } else {
    puts $figures [format "branch %s pins %d reached 0" $branch [llength $pins]]
  }
  foreach block [concat top $blocks] {
    if {[dict exists $worst $block]} {
      lassign [dict get $worst $block] slack end
      puts $figures [format "block %s %s %.4f %d %s" $branch $block $slack [dict get $counts $block] $end]
    } else {
      puts $figures "block $branch $block none"
    }
  }

  # worst path of the branch, and of every block in the SRAM-enable branch
  puts $report "branch $branch"
  if {[llength $ends]} {
    with_output_to_variable text {
      report_checks -path_delay max -from [get_ports scan_en] -to $pins -format full_clock_expanded \
        -fields {fanout cap slew input_pins} -digits 3
    }
    puts $report $text
  }
  if {$branch eq "sram_enables"} {
    dict for {block entry} $worst {
      set end [get_pins [lindex $entry 1]]
      puts $report "branch $branch, worst of $block"
      with_output_to_variable text {
        report_checks -path_delay max -from [get_ports scan_en] -to $end -format full_clock_expanded \
          -fields {fanout cap slew input_pins} -digits 3
      }
      puts $report $text
    }
  }
}
close $report
close $figures

file rename -force $paths.part $paths
file rename -force $::env(FLAT_OUT).txt.part $::env(FLAT_OUT).txt
