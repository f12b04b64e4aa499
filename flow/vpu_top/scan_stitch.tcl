# scan chains of the top

set block [ord::get_db_block]
set core_chains 4
set axi_chain 4
set column_width 20.0
set reset_ports {rst_n axi_aresetn}

proc signal_outputs {inst} {
  lmap term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} || ![$term isOutputSignal]} continue
    set term
  }
}

# A buffer, inverter or clock gate passes a clock or a reset on to the net behind it.
proc passes_on {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm SCD] ne "NULL"} {
    return 0
  }
  set cell [lindex [get_lib_cells */[$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [$inst findITerm GCLK] ne "NULL"}
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 131 "the netlist has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the scan flops that a net reaches through buffers, inverters and clock gates, by the pin they reach
proc flops_behind {start pin_name} {
  set found {}
  set nets [list $start]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$term getMTerm] getName] eq $pin_name} {
          lappend found $inst
        }
      } elseif {[passes_on $inst]} {
        foreach output [signal_outputs $inst] {
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  lsort -unique $found
}

# flops by clock domain
set core_flops [flops_behind [port_net $block clk] CLK]
set axi_flops [flops_behind [port_net $block axi_clk] CLK]
set both [lmap inst $core_flops { if {$inst in $axi_flops} { set inst } else continue }]
if {[llength $both]} {
  utl::error FLW 132 "[llength $both] flops reach both clocks, such as [[lindex $both 0] getName]"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && $inst ni $core_flops && $inst ni $axi_flops} {
    utl::warn FLW 133 "[$inst getName] is clocked by neither clk nor axi_clk and stays off the chains"
  }
}

# Each reset enters a two-flop synchronizer. Its first stage goes right before its second in the chain, so that its
# output feeds the second stage alone and no chain ends on it.
set first_stages [dict create]
foreach port $reset_ports {
  foreach inst [flops_behind [port_net $block $port] D] {
    set next [flops_behind [[$inst findITerm Q] getNet] D]
    if {[llength $next] != 1} {
      utl::error FLW 134 "first synchronizer stage [$inst getName] feeds [llength $next] flops, not one"
    }
    dict set first_stages $inst [lindex $next 0]
  }
}

# The spine is cut into columns, walked up and down from east to west, so that each chain covers one stretch of the
# spine and the last core chain ends beside u_slice0's pins at the west end.
proc by_place {flops column_width first_stages} {
  set entries {}
  foreach inst $flops {
    if {[dict exists $first_stages $inst]} continue
    lassign [$inst getLocation] x y
    set column [expr {int(-[ord::dbu_to_microns $x] / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend entries [list $column $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set inst [lindex $entry 2]
    dict for {first second} $first_stages {
      if {$second eq $inst} {
        lappend ordered $first
      }
    }
    lappend ordered $inst
  }
  return $ordered
}

# A chain takes the place of the net between two points: from the net that fed them to the pin that it fed.
proc thread {block flops source_net sink_term} {
  set previous $source_net
  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $sink_term disconnect
  $sink_term connect $previous
}

# core chains
# Chain c enters at scan_in[c], runs through its share of the top's core flops and then into u_slice0's chain c. The
# slices pass it on to each other and to scan_out[c], as the RTL wires them.
set core_order [by_place $core_flops $column_width $first_stages]
set first_slice [$block findInst u_slice0]
if {$first_slice eq "NULL"} {
  utl::error FLW 135 "no u_slice0"
}
set count [llength $core_order]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set segment [lrange $core_order $first $last]
  while {[dict exists $first_stages [lindex $segment end]]} {
    incr last
    set segment [lrange $core_order $first $last]
  }
  set slice_input [$first_slice findITerm "scan_in\[$chain\]"]
  set source_net [$slice_input getNet]
  if {$source_net eq "NULL"} {
    utl::error FLW 136 "u_slice0 scan_in\[$chain\] is not connected"
  }
  thread $block $segment $source_net $slice_input
  set first [expr {$last + 1}]
  utl::info FLW 137 "chain $chain: [llength $segment] top flops from scan_in\[$chain\] to u_slice0"
}

# AXI chain
# The RTL ties scan_out[4] low. The chain takes the tie's place at the port, or at the buffer in front of it, and the
# tie cell goes once nothing reads it.
set axi_order [by_place $axi_flops $column_width $first_stages]
set sink_term [$block findBTerm "scan_out\[$axi_chain\]"]
set tied_net [port_net $block "scan_out\[$axi_chain\]"]
foreach term [$tied_net getITerms] {
  if {[$term isOutputSignal] && [passes_on [$term getInst]]} {
    set sink_term [lindex [lmap input [[$term getInst] getITerms] {
      if {![$input isInputSignal]} continue
      set input
    }] 0]
    set tied_net [$sink_term getNet]
  }
}
thread $block $axi_order [port_net $block "scan_in\[$axi_chain\]"] $sink_term

set readers [lmap term [$tied_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
if {[llength [$tied_net getBTerms]] == 0 && [llength $readers] == 0} {
  foreach term [$tied_net getITerms] {
    set tie [$term getInst]
    if {[llength [signal_outputs $tie]] == [llength [lmap t [$tie getITerms] { if {[$t getSigType] in {POWER GROUND}} continue; set t }]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $tied_net
}
utl::info FLW 138 "chain $axi_chain: [llength $axi_order] axi_clk flops from scan_in\[$axi_chain\] to scan_out\[$axi_chain\]"

# scan input buffers
# Each scan input now reaches a flop where the RTL had only a slice pin or nothing, and the buffers that placement
# put on those wires are ordinary repeaters, which later repair may take out. Every port that switches needs a
# buffer of its own, so each scan input gets one right behind the pin.
set buffers [lmap cell [get_lib_cells */*] {
  if {![get_property $cell is_buffer] || [get_property $cell dont_use]} continue
  list [get_property $cell area] [get_name $cell]
}]
set port_buffer [lindex [lsort -real -index 0 $buffers] 0 1]
for {set chain 0} {$chain <= $axi_chain} {incr chain} {
  set input_net [port_net $block "scan_in\[$chain\]"]
  insert_buffer -net [$input_net getName] -buffer_cell $port_buffer -buffer_name scan_input -net_name scan_input
}

# port buffers
# The timing-driven placer's repairs can fold a port's buffer into the logic behind it (rs_ready lost its buffer so
# in one run). Every port that switches gets its buffer back, and its net is then kept as it stands through the
# later repairs. The clock ports are left to the tree builder.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set buffered 0
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    set buffered [get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    incr rebuffered
    set net [$bterm getNet]
  }
  $net setDoNotTouch 1
}
utl::info FLW 139 "$rebuffered ports buffered again after placement; every signal port's net kept from here on"
