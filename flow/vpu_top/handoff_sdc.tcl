# Standalone SDC of one mode of the routed top at one corner, with every value resolved

# sign-off run of this layout
# We time with sign-off's parasitics and cell library, because the register nearest the mean arrival depends on
# both. With the hand-off SPEF or the kit's Liberty another register wins, and the port budgets then move by up to
# about 11 ps in sign-off's timing.
package require json
set channel [open $::env(TOP_SIGNOFF_REPORT)]
set inputs [dict get [json::json2dict [read $channel]] inputs]
close $channel
set def_key [string map [list $::env(PROJECT_ROOT)/ {}] $::env(TOP_DEF)]
if {![dict exists $inputs $def_key] || [dict get $inputs $def_key] ne [lindex [exec sha256sum $::env(TOP_DEF)] 0]} {
  error "$::env(TOP_SIGNOFF_REPORT) was not made on the present $def_key"
}

# routed top at this corner alone
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
read_spef $::env(TOP_SPEF)

# SDC calls
# Every SDC command made from the mode's files is recorded with its file, line and resolved arguments, and then
# passed on, so the timer holds exactly what sign-off would hold.
namespace eval ::handoff {
  variable calls {}
  variable reading 0
  variable procedures /opt/signoff/sdc.tcl
}
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_operating_conditions
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis set_logic_zero set_logic_one
  set_logic_dc set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
  set_max_time_borrow set_clock_gating_check set_ideal_network set_ideal_latency set_ideal_transition
  set_wire_load_model set_wire_load_mode set_data_check group_path set_units
}
foreach command $sdc_commands {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {$::handoff::reading && [dict get $frame type] eq "source" && [dict get $frame file] ne $::handoff::procedures} {
      lappend ::handoff::calls [list %1$s [file normalize [dict get $frame file]] [dict get $frame line] \
        [::handoff::resolve $args]]
    }
    uplevel 1 [linsert $args 0 ::handoff::real_%1$s]
  } $command]
}

# Objects become their names, tagged by kind; all other words stay as written.
proc ::handoff::resolve {words} {
  lmap word $words {
    if {[llength $word] && [llength [lsearch -all -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}]] == 0} {
      set kind [regsub {^_[0-9a-f]+_p_} [lindex $word 0] {}]
      list object $kind [lmap object $word {sta::get_full_name $object}]
    } else {
      list word $word
    }
  }
}

# mode constraints, read from the project's root with the clock trees built, as sign-off reads them
# Sign-off times each corner in a run of its own, where the reference register of each port budget is the one
# nearest that corner's mean arrival, so this run holds one corner too and sets the same variables.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(TOP_MODE) SIGNOFF_CORNER $::env(TOP_CORNER_NAME) \
                           SIGNOFF_ROLE $::env(TOP_CORNER)] {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(PROJECT_ROOT)
set ::handoff::reading 1
source $::env(TOP_MODE_SDC)
set ::handoff::reading 0
set_propagated_clock [all_clocks]

if {![llength $::handoff::calls]} {
  error "no SDC command was read from $::env(TOP_MODE_SDC)"
}
if {[info exists ::env(TOP_SDC_TIMER)]} {
  write_sdc -no_timestamp -digits 6 $::env(TOP_SDC_TIMER)
}

# bits of each bus port
set bus_bits {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict lappend bus_bits $bus [get_full_name $port]
  }
}

# Whole buses shrink to name[*], and a list equal to all inputs, outputs or clocks to the command that gives it.
proc ::handoff::names {kind names} {
  foreach {everything command} [list [lmap port [all_inputs] {get_full_name $port}] {[all_inputs]} \
                                     [lmap port [all_outputs] {get_full_name $port}] {[all_outputs]} \
                                     [lmap clock [all_clocks] {get_full_name $clock}] {[all_clocks]}] {
    if {$kind in {Port Clock} && [lsort $names] eq [lsort $everything]} {
      return $command
    }
  }
  set words {}
  set buses {}
  foreach name $names {
    if {$kind eq "Port" && [regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus]} {
        lappend words [list bus $bus]
      }
      dict lappend buses $bus $name
    } else {
      lappend words [list name $name]
    }
  }
  set text {}
  foreach word $words {
    lassign $word form name
    if {$form eq "name"} {
      lappend text $name
      continue
    }
    if {[lsort [dict get $buses $name]] eq [lsort [dict get $::bus_bits $name]]} {
      lappend text "$name\[*\]"
    } else {
      lappend text {*}[dict get $buses $name]
    }
  }
  set query [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
                       LibertyCell get_lib_cells LibertyPort get_lib_pins} $kind]
  if {[llength $text] == 1 && [string is wordchar [lindex $text 0]]} {
    return "\[$query [lindex $text 0]\]"
  }
  return "\[$query {[join $text]}\]"
}

# Long commands continue on further lines, before their last object list and within it.
proc ::handoff::line {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    lassign $argument form value names
    if {$form eq "object"} {
      lappend words [names $value $names]
    } elseif {[string is double -strict $value] || [regexp {^[-\w.]+$} $value]} {
      lappend words $value
    } else {
      lappend words "{$value}"
    }
  }
  set text [join $words]
  if {[string length $text] <= 118} {
    return $text
  }
  set lines [list "[join [lrange $words 0 end-1]] \\"]
  set last "    [lindex $words end]"
  while {[string length $last] > 118} {
    set cut [string last " " $last 118]
    if {$cut <= [string first "\{" $last]} break
    lappend lines [string range $last 0 $cut-1]
    set last "      [string range $last $cut+1 end]"
  }
  lappend lines $last
  return [join $lines \n]
}

# Consecutive calls that differ only in their objects join into one, so each has its reason right above it.
set joinable {set_case_analysis set_load set_driving_cell set_input_transition}
set calls {}
foreach call $::handoff::calls {
  lassign $call command file line arguments
  set last [lindex $calls end]
  if {$command in $joinable && [llength $calls] && [lindex $last 0] eq $command && [lindex $last 1] eq $file
      && [lrange [lindex $last 3] 0 end-1] eq [lrange $arguments 0 end-1]
      && [lindex $last 3 end 0] eq "object" && [lindex $arguments end 0] eq "object"
      && [lindex $last 3 end 1] eq [lindex $arguments end 1]} {
    lset calls end 3 end 2 [concat [lindex $last 3 end 2] [lindex $arguments end 2]]
  } else {
    lappend calls $call
  }
}

# source files, and the comments that lead each paragraph and stand right above each call
proc ::handoff::source_lines {file} {
  variable lines
  if {![info exists lines($file)]} {
    set channel [open $file]
    set lines($file) [split [read $channel] \n]
    close $channel
  }
  return $lines($file)
}

proc ::handoff::paragraph {file line} {
  set lines [source_lines $file]
  set start $line
  while {$start > 1 && [string trim [lindex $lines $start-2]] ne ""} {
    incr start -1
  }
  return $start
}

proc ::handoff::comments_from {file line} {
  set lines [source_lines $file]
  set found {}
  while {[string match {#*} [string trim [lindex $lines $line-1]]]} {
    lappend found $line
    incr line
  }
  return $found
}

proc ::handoff::comments_above {file line} {
  set lines [source_lines $file]
  set found {}
  while {$line > 1 && [string match {#*} [string trim [lindex $lines $line-2]]]} {
    incr line -1
    set found [linsert $found 0 $line]
  }
  return $found
}

# mean clock arrivals, for the note on the port budgets
set references {}
foreach call $calls {
  set arguments [lindex $call 3]
  set at [lsearch -index 1 -exact $arguments -reference_pin]
  if {$at >= 0} {
    set clock [lindex $arguments [lsearch -index 1 -exact $arguments -clock]+1 1]
    dict set references $clock [lindex $arguments $at+1 2]
  }
}
set note {}
if {[dict size $references]} {
  lappend note "# port budgets"
  lappend note "# Each budget counts from its clock's arrival at the register named by -reference_pin, which is the one"
  lappend note "# nearest the mean arrival of that clock at this corner in sign-off's timing. A timer without"
  lappend note "# -reference_pin comes close by adding the mean arrival to each input delay and taking it from each"
  lappend note "# output delay, although the derates on the reference's own arrival are then lost. Sign-off's mean"
  lappend note "# arrivals at this corner are:"
  dict for {clock pin} $references {
    lappend note [format "#   %-8s %.3f ns, reference %s" $clock [mean_clock_arrival $clock] [lindex $pin 0]]
  }
}

# clock trees
set last_clock [lsearch -all -index 0 $calls create_clock]
set clock_paragraph {}
if {[llength $last_clock]} {
  lassign [lindex $calls [lindex $last_clock end]] command file line
  set clock_paragraph [list $file [::handoff::paragraph $file $line]]
}
set propagation {
  "# clock trees"
  "# Both trees are built in this layout, so the clocks are propagated."
  "set_propagated_clock \[all_clocks\]"
}

# resolved SDC
set mode_sdc [file normalize $::env(TOP_MODE_SDC)]
set root [file normalize $::env(PROJECT_ROOT)]
set output [list \
  "# generated by flow/vpu_top/handoff_sdc.tcl from [string map [list $root/ {}] $mode_sdc], do not edit" \
  "# vpu_top, $::env(TOP_MODE) mode at the $::env(TOP_CORNER) corner ($::env(TOP_CORNER_NAME)) alone" \
  "# for the routed netlist vpu_top.v with vpu_top_$::env(TOP_CORNER).spef and the libraries of this corner" \
  "" \
  "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"]
set current {}
set written {}
foreach call $calls {
  lassign $call command file line arguments
  set paragraph [list $file [::handoff::paragraph $file $line]]
  if {$paragraph ne $current} {
    if {$current eq $clock_paragraph && $clock_paragraph ne ""} {
      lappend output "" {*}$propagation
      set clock_paragraph {}
    }
    if {[llength $note] && [lsearch -index 1 -exact $arguments -reference_pin] >= 0} {
      lappend output "" {*}$note
      set note {}
    }
    lappend output ""
    set current $paragraph
  }
  foreach number [concat [::handoff::comments_from {*}$paragraph] [::handoff::comments_above $file $line]] {
    if {![dict exists $written $file,$number]} {
      dict set written $file,$number 1
      lappend output [string trim [lindex [::handoff::source_lines $file] $number-1]]
    }
  }
  lappend output [::handoff::line $command $arguments]
}
if {$clock_paragraph ne ""} {
  lappend output "" {*}$propagation
}

set channel [open $::env(TOP_HANDOFF_SDC) w]
puts $channel [join $output \n]
close $channel
puts "wrote $::env(TOP_HANDOFF_SDC), [llength $calls] commands"
