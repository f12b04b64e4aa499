# Scan chain description of the routed top, for the chip's test insertion

# cells that a scan path may pass
read_liberty $::env(CHAIN_LIBERTY)
set passing {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    dict set passing [get_name $cell] 0
  } elseif {[get_property $cell is_inverter]} {
    dict set passing [get_name $cell] 1
  }
}
set tie_low {}
foreach pin [get_lib_pins */*/*] {
  if {[get_property $pin direction] eq "output" && [get_property $pin function] eq "0"} {
    lappend tie_low [get_name [get_property $pin lib_cell]]
  }
}

# A routed level comes as a database, or for the test cases as DEF over the LEF files of CHAIN_LEFS.
proc read_level {path} {
  if {[file extension $path] eq ".def"} {
    foreach lef $::env(CHAIN_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  ord::get_db_block
}

proc is_port {term} {
  expr {[$term getTypeName] eq "dbBTerm"}
}

proc term_name {term} {
  if {[is_port $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

# the one driver of a net: a port of the level or an output pin
proc driver {net reader} {
  if {$net eq "NULL"} {
    utl::error FLW 171 "[term_name $reader] is not connected"
  }
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend found $port
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend found $term
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 172 "net [$net getName] at [term_name $reader] has [llength $found] drivers, not one"
  }
  lindex $found 0
}

proc signal_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
}

# Walk back from a pin through buffers and inverters to the port or cell pin that feeds it. Clock gates are passed
# only with through_gates, from GCLK to CLK.
proc source_of {reader through_gates} {
  set inversions 0
  set term $reader
  while 1 {
    set source [driver [$term getNet] $term]
    if {[is_port $source]} {
      return [list $source $inversions]
    }
    set inst [$source getInst]
    set cell [[$inst getMaster] getName]
    if {[dict exists $::passing $cell]} {
      incr inversions [dict get $::passing $cell]
      set term [signal_input $inst]
    } elseif {$through_gates && [[$source getMTerm] getName] eq "GCLK"} {
      set term [$inst findITerm CLK]
    } else {
      return [list $source $inversions]
    }
  }
}

# Walk one chain back from its scan output to its scan input. Each step is a flop or a block's chain, with the
# inversions from its output to the input of the step after it.
proc walk_chain {block out_name in_name} {
  set port [$block findBTerm $out_name]
  if {$port eq "NULL"} {
    utl::error FLW 173 "[$block getName] has no port $out_name"
  }
  set steps {}
  set seen {}
  set reader $port
  while 1 {
    lassign [source_of $reader 0] source inversions
    if {[is_port $source]} {
      if {[$source getName] ne $in_name} {
        utl::error FLW 174 "the chain to $out_name of [$block getName] starts at port [$source getName], not $in_name"
      }
      return [list $inversions [lreverse $steps]]
    }
    set inst [$source getInst]
    set pin [[$source getMTerm] getName]
    if {[dict exists $seen [term_name $source]]} {
      utl::error FLW 175 "the chain to $out_name of [$block getName] passes [term_name $source] twice"
    }
    dict set seen [term_name $source] 1
    if {[is_flop $inst] && $pin in {Q Q_N}} {
      lappend steps [list flop $inst [expr {$inversions + ($pin eq "Q_N")}]]
      set reader [$inst findITerm SCD]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      lappend steps [list block $inst $inversions $index]
      set reader [$inst findITerm "scan_in\[$index\]"]
    } else {
      set cell [[$inst getMaster] getName]
      utl::error FLW 176 "the chain to $out_name of [$block getName] breaks at [term_name $reader], driven by\
          $cell [term_name $source], which is neither a scan flop, a buffer, an inverter nor a block's scan output"
    }
  }
}

# A flop on a chain must take the rising edge of a clock port, and shift while scan_en is high.
proc check_flop {inst} {
  if {[$inst findITerm CLK] eq "NULL"} {
    utl::error FLW 192 "[$inst getName] ([[$inst getMaster] getName]) has no rising-edge clock pin CLK"
  }
  lassign [source_of [$inst findITerm CLK] 1] clock inversions
  if {![is_port $clock] || $inversions % 2} {
    utl::error FLW 177 "[$inst getName] is clocked from [term_name $clock] with $inversions inversions"
  }
  lassign [source_of [$inst findITerm SCE] 0] enable inversions
  if {![is_port $enable] || [$enable getName] ne "scan_en" || $inversions % 2} {
    utl::error FLW 178 "SCE of [$inst getName] comes from [term_name $enable] with $inversions inversions, not scan_en"
  }
  return [$clock getName]
}

proc chain_ports {block} {
  set count 0
  while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
    incr count
  }
  if {$count == 0 || [$block findBTerm "scan_out\[[expr {$count - 1}]\]"] eq "NULL"} {
    utl::error FLW 179 "[$block getName] has no matching scan_in and scan_out ports"
  }
  return $count
}

# Every scan flop must be on a chain, no other flop may be in the level, and every clock gate must pass the clock
# while scan_en is high.
proc check_level {block seen} {
  set missing {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      if {![dict exists $seen [$inst getName]]} {
        lappend missing [$inst getName]
      }
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      lassign [source_of [$inst findITerm SCE] 0] enable inversions
      if {![is_port $enable] || [$enable getName] ne "scan_en" || $inversions % 2} {
        utl::error FLW 190 "the clock gate [$inst getName] takes its test enable from [term_name $enable]"
      }
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      utl::error FLW 191 "[$inst getName] ([[$inst getMaster] getName]) is a flop without scan"
    }
  }
  if {[llength $missing]} {
    utl::error FLW 180 "[llength $missing] scan flops of [$block getName] are on no chain, such as [lindex $missing 0]"
  }
}

# SRAM test pins, which must be tied low
proc tied_bist_pins {block} {
  set macros 0
  set pins 0
  foreach inst [$block getInsts] {
    set bist [lmap term [$inst getITerms] {
      if {![string match *BIST* [[$term getMTerm] getName]]} continue
      set term
    }]
    if {![llength $bist]} continue
    incr macros
    foreach term $bist {
      set source [lindex [source_of $term 0] 0]
      if {[is_port $source] || [[[$source getInst] getMaster] getName] ni $::tie_low} {
        utl::error FLW 181 "[term_name $term] is driven by [term_name $source], not tied low"
      }
      incr pins
    }
  }
  list $macros $pins
}

# slice chains
set slice_block [read_level $::env(SLICE_DB)]
set slice_name [$slice_block getName]
set slice_chains {}
set seen {}
set slice_chain_count [chain_ports $slice_block]
for {set chain 0} {$chain < $slice_chain_count} {incr chain} {
  lassign [walk_chain $slice_block "scan_out\[$chain\]" "scan_in\[$chain\]"] inversions steps
  set flops {}
  set clocks {}
  foreach step $steps {
    lassign $step kind inst after
    if {$kind ne "flop"} {
      utl::error FLW 182 "chain $chain of $slice_name passes the block [$inst getName]"
    }
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 193 "[$inst getName] is on chains [dict get $seen [$inst getName]] and $chain of $slice_name"
    }
    dict set seen [$inst getName] $chain
    dict set clocks [check_flop $inst] 1
    lappend flops [list [$inst getName] $inversions]
    incr inversions $after
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 183 "chain $chain of $slice_name has flops on [dict size $clocks] clocks: [dict keys $clocks]"
  }
  dict set slice_chains $chain [list [dict keys $clocks] $flops $inversions]
}
check_level $slice_block $seen
set slice_bist [tied_bist_pins $slice_block]
set slice_flop_count [dict size $seen]
ord::clear

# top chains, with each slice chain in its place
set block [read_level $::env(TOP_DB)]
set top_name [$block getName]
set chain_count [chain_ports $block]
set seen {}
set entered {}
set slice_insts [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_name} continue
  $inst getName
}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  lassign [walk_chain $block $out_name $in_name] inversions steps
  set flops {}
  set clocks {}
  set parts {}
  foreach step $steps {
    lassign $step kind inst after index
    if {$kind eq "flop"} {
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 194 "[$inst getName] is on chains [dict get $seen [$inst getName]] and $chain"
      }
      dict set seen [$inst getName] $chain
      dict set clocks [check_flop $inst] 1
      if {[lindex $parts end 0] ne $top_name} {
        lappend parts [list $top_name [expr {[llength $flops] + 1}] 0]
      }
      lappend flops [list [$inst getName] $inversions]
      lset parts end 2 [expr {[lindex $parts end 2] + 1}]
    } else {
      set name [$inst getName]
      if {[[$inst getMaster] getName] ne $slice_name || ![dict exists $slice_chains $index]} {
        utl::error FLW 184 "chain $chain enters $name at scan_in\[$index\], which is no chain of $slice_name"
      }
      if {[dict exists $entered "$name $index"]} {
        utl::error FLW 185 "chain $index of $name is entered twice"
      }
      dict set entered "$name $index" $chain
      lassign [dict get $slice_chains $index] inner_clock inner_flops inner_inversions
      lassign [source_of [$inst findITerm $inner_clock] 1] clock clock_inversions
      if {![is_port $clock] || $clock_inversions % 2} {
        utl::error FLW 186 "$name/$inner_clock is clocked from [term_name $clock] with $clock_inversions inversions"
      }
      dict set clocks [$clock getName] 1
      lassign [source_of [$inst findITerm scan_en] 0] enable enable_inversions
      if {![is_port $enable] || [$enable getName] ne "scan_en" || $enable_inversions % 2} {
        utl::error FLW 187 "$name/scan_en comes from [term_name $enable] with $enable_inversions inversions"
      }
      lappend parts [list "$name scan_in\[$index\] to scan_out\[$index\]" [expr {[llength $flops] + 1}] \
          [llength $inner_flops]]
      foreach flop $inner_flops {
        lassign $flop flop_name inner
        lappend flops [list $name/$flop_name [expr {$inversions + $inner}]]
      }
      incr inversions $inner_inversions
    }
    incr inversions $after
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 188 "chain $chain has flops on [dict size $clocks] clocks: [dict keys $clocks]"
  }
  lappend chains [list $in_name $out_name [dict keys $clocks] $flops $inversions $parts]
}
check_level $block $seen
foreach name $slice_insts {
  dict for {index _} $slice_chains {
    if {![dict exists $entered "$name $index"]} {
      utl::error FLW 189 "chain $index of $name is on no chain of $top_name"
    }
  }
}
set top_bist [tied_bist_pins $block]
set top_flop_count [dict size $seen]

# description
proc relative {path} {
  set here [pwd]/
  if {[string first $here $path] == 0} {
    return [string range $path [string length $here] end]
  }
  return $path
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$line ne "" && [string length "$line $word"] > 110} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line ""
}

proc polarity {inversions} {
  expr {$inversions % 2 ? "inverted" : "true"}
}

set total [expr {$top_flop_count + [llength $slice_insts] * $slice_flop_count}]
set macro_count [expr {[lindex $top_bist 0] + [llength $slice_insts] * [lindex $slice_bist 0]}]
set bist_count [expr {[lindex $top_bist 1] + [llength $slice_insts] * [lindex $slice_bist 1]}]
set lines [list \
  "# generated by flow/vpu_top/scan_chains.tcl (make handoff) from the routed databases" \
  "#   $top_name: [relative $::env(TOP_DB)]" \
  "#   $slice_name: [relative $::env(SLICE_DB)]" \
  "" \
  "Scan chains of $top_name" \
  ""]
lappend lines {*}[paragraph "$top_name has $chain_count scan chains through $total scan flops, $top_flop_count\
of its own and $slice_flop_count in each of the [llength $slice_insts] instances of $slice_name\
([join $slice_insts {, }]). Each chain was traced in the routed databases along the scan data inputs (SCD) of the\
flops, from the scan output port back to the scan input port, through buffers, inverters and the chains of the\
$slice_name instances, whose own chains were traced in the database of $slice_name."]
lappend lines {*}[paragraph "Flops are listed in shift order. Position 1 is the flop next to the scan input, and\
the last position is the flop that drives the scan output. After n shift clocks the first bit applied at the scan\
input is held in the flop at position n. Polarity gives the value that a flop holds against the bit applied at the\
scan input. A true flop holds the same value and an inverted one its complement, because of the inverters on the\
way. Names are the instance names of the routed databases and of the hand-off netlist, with the brackets that\
belong to a name escaped (\\\[ \\\]), and with / between a $slice_name instance and a flop inside it."]
lappend lines "Test control" "" \
  "signal        shift  capture  functional" \
  "scan_en           1        0           0" \
  "scan_mode         1        1           0" \
  ""
lappend lines {*}[paragraph "scan_en drives the scan enable (SCE) of every flop and the test enable of every clock\
gate, which was checked in both databases. With scan_en high the SRAM wrappers also hold every macro enable low.\
scan_mode holds the synchronized resets inactive in shift and capture. Both clk and axi_clk carry the 40 ns scan\
clock (25 MHz) in shift and capture. rst_n and axi_aresetn then reach only the first stage of their synchronizers,\
which are flops on the chains. The scan shift simulation holds both at 1."]
lappend lines "Memories" ""
lappend lines {*}[paragraph "The block has $macro_count SRAM macros. Their built-in self-test pins are tied low in\
the SRAM wrappers vpu_sram_sp and vpu_sram_tp. These are A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,\
A_BIST_ADDR, A_BIST_DIN and A_BIST_BM, and the same B_BIST pins of the two-port macros. All $bist_count of them are\
driven by tie-low cells in the routed databases. The SRAM arrays are therefore not tested through these chains, and\
the block gives the chip no memory test access. Memory test must come from elsewhere, for example from the chip's\
own memory BIST access, which the block does not provide. In capture the macros follow their functional enables,\
so test generation must treat them as black boxes and the flops that capture their read data as unknown."]
lappend lines "Chains" "" "chain  scan input   scan output   clock    length  inverters  scan output polarity"
set chain 0
foreach entry $chains {
  lassign $entry in_name out_name clock flops inversions
  lappend lines [format "%5d  %-11s  %-12s  %-7s  %6d  %9d  %s" $chain $in_name $out_name $clock [llength $flops] \
      $inversions [polarity $inversions]]
  incr chain
}

set chain 0
foreach entry $chains {
  lassign $entry in_name out_name clock flops inversions parts
  lappend lines "" "" "chain $chain" \
    "  scan input   $in_name" \
    "  scan output  $out_name" \
    "  clock        $clock, rising edge" \
    "  length       [llength $flops]" \
    "  inverters    $inversions, so $out_name gives the [polarity $inversions] value" \
    "" \
    "  part                                    first  flops"
  foreach part $parts {
    lappend lines [format "  %-38s  %5d  %5d" {*}$part]
  }
  lappend lines "" "position  polarity  flop"
  set position 0
  foreach flop $flops {
    lassign $flop name inner
    lappend lines [format "%8d  %-8s  %s" [incr position] [polarity $inner] $name]
  }
  lappend lines "end chain $chain"
  incr chain
}
set file [open $::env(CHAIN_FILE).new w]
puts $file [join $lines \n]
close $file
file rename -force $::env(CHAIN_FILE).new $::env(CHAIN_FILE)

puts "wrote [relative $::env(CHAIN_FILE)]: $chain_count chains, $total flops"
foreach entry $chains {
  lassign $entry in_name out_name clock flops inversions
  puts "  $in_name to $out_name on $clock: [llength $flops] flops, $inversions inverters"
}
