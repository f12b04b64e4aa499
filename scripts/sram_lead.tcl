# Clock lead of each SRAM over the registers that capture its read data, at one corner

if {[info commands set_thread_count] ne ""} {
  set_thread_count 1
}

foreach library $::env(SRAM_LEAD_LIBS) {
  read_liberty $library
}
read_db $::env(SRAM_LEAD_DB)

set ::clock_tree_built 1
read_sdc $::env(SRAM_LEAD_SDC)
set_propagated_clock [all_clocks]

# sign-off's parasitics of this corner
# A driven net with loads that the SPEF leaves out shows that it was extracted from another layout, and stops the
# session. The two-port SRAMs' write-port outputs drive nets without loads, which need no parasitics.
read_spef $::env(SRAM_LEAD_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "$::env(SRAM_LEAD_SPEF) leaves [llength $unannotated] loaded nets without parasitics:\
    [lrange $unannotated 0 4]"
}
puts "$::env(SRAM_LEAD_CORNER): parasitics from $::env(SRAM_LEAD_SPEF)"

# Mean of the early and late rising-edge arrival of clk at a pin, or an error if the pin has none.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# registers and their clock pins
# The database escapes the brackets in a register's name and the timer does not, so both are looked up without
# backslashes.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set register_clock_pins [string map {\\ ""} [string range $name 0 [expr {[string last / $name] - 1}]]] $pin
}

set sequential_masters {}
proc is_sequential {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::sequential_masters $master]} {
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} {
      error "no Liberty cell for $master"
    }
    dict set ::sequential_masters $master [get_property $cell is_sequential]
  }
  dict get $::sequential_masters $master
}

# capture registers
# The walk goes forward from the read data pins through every combinational cell and stops at the first
# sequential cell on each branch. A branch into another SRAM ends there without a register.
proc capture_registers {sram port} {
  set registers {}
  set visited {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[is_sequential $inst]} {
        set register [string map {\\ ""} [$inst getName]]
        if {![dict exists $::register_clock_pins $register]} {
          error "[$sram getName]: $register captures its data but has no register clock pin"
        }
        dict set registers $register 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  dict keys $registers
}

# lead table
# The table takes its final name only at the end, so that a session cut short leaves none.
set corner $::env(SRAM_LEAD_CORNER)
set table [open $::env(SRAM_LEAD_OUT).part w]
puts $table "corner\tsram\tpin\tarrival\tregisters\tmean\tmin\tmax\tlead"
set srams 0
foreach sram [[ord::get_db_block] getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  incr srams
  set name [$sram getName]
  set read_port [expr {[$sram findITerm B_CLK] ne "NULL" ? "B" : "A"}]

  set arrivals {}
  foreach register [capture_registers $sram $read_port] {
    lappend arrivals [clock_arrival [dict get $register_clock_pins $register]]
  }
  set count [llength $arrivals]
  if {$count} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
  }

  # The whole macro is clocked early, so a two-port SRAM's write clock is measured against the same registers.
  foreach port [expr {$read_port eq "A" ? "A" : "B A"}] {
    set pin [get_pins $name/${port}_CLK]
    set arrival [clock_arrival $pin]
    if {$count} {
      puts $table [format "%s\t%s\t%s\t%.4f\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $corner $name ${port}_CLK $arrival $count \
        $mean $low $high [expr {$mean - $arrival}]]
    } else {
      puts $table [format "%s\t%s\t%s\t%.4f\t0\tnone\tnone\tnone\tnone" $corner $name ${port}_CLK $arrival]
    }
  }
}
close $table
puts "$corner: $srams SRAMs measured"

file rename -force $::env(SRAM_LEAD_OUT).part $::env(SRAM_LEAD_OUT)
