# sample-buffer flops beside their pins

set block [ord::get_db_block]
set port_pattern sb_*

proc liberty_cell {inst} {
  lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}

proc plain_buffer {inst} {
  set cell [liberty_cell $inst]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc plain_inverter {inst} {
  set cell [liberty_cell $inst]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}

proc plain_flop {inst} {
  set cell [liberty_cell $inst]
  expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]
        && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]}
}

proc signal_terms {inst direction} {
  lmap term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne $direction} continue
    set term
  }
}

proc describe_pin {inst term} {
  return "[$inst getName] ([[$inst getMaster] getName] pin [[$term getMTerm] getName])"
}

# An input port may pass through buffers only, and every path must end on a flop's D pin.
proc flops_after {bterm} {
  set flops {}
  set buffers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {[plain_flop $inst] && [[$term getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[plain_buffer $inst]} {
        lappend buffers $inst
        foreach output [signal_terms $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        utl::error FLW 231 "[$bterm getName] reaches [describe_pin $inst $term] before any flop"
      }
    }
  }
  if {![llength $flops]} {
    utl::error FLW 232 "[$bterm getName] reaches no flop"
  }
  list $flops $buffers
}

# An output port must be driven from a flop's Q pin through buffers or inverter pairs only.
proc flop_before {bterm} {
  set buffers {}
  set net [$bterm getNet]
  while {1} {
    set drivers [lmap term [$net getITerms] { if {[$term getIoType] eq "OUTPUT"} { set term } else continue }]
    if {[llength $drivers] != 1} {
      utl::error FLW 232 "[$bterm getName] reaches no flop ([llength $drivers] drivers on [$net getName])"
    }
    set term [lindex $drivers 0]
    set inst [$term getInst]
    if {[plain_flop $inst] && [[$term getMTerm] getName] eq "Q"} {
      if {[llength [lmap cell $buffers { if {[plain_inverter $cell]} { set cell } else continue }]] % 2} {
        utl::error FLW 237 "[$bterm getName] is driven through an odd number of inverters from [$inst getName]"
      }
      return [list [list $inst] $buffers]
    }
    # Timing-driven placement may put an inverter pair on the flop's output, which the bypass below takes out.
    if {![plain_buffer $inst] && ![plain_inverter $inst]} {
      utl::error FLW 231 "[$bterm getName] is driven from [describe_pin $inst $term] before any flop"
    }
    if {$inst in $buffers} {
      utl::error FLW 232 "[$bterm getName] reaches no flop (the buffers from [$inst getName] form a loop)"
    }
    lappend buffers $inst
    set net [[lindex [signal_terms $inst INPUT] 0] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 232 "[$bterm getName] reaches no flop ([$inst getName] has no input net)"
    }
  }
}

# ports and their flops
# Each entry holds the port, its pin centre, its flops and the port buffer, which is the buffer on the port's own
# net. Any other buffer between the port buffer and the flops is taken out of the path, so that the port buffer
# alone stays between pin and flop.
set ports {}
set bypassed 0
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match $port_pattern [$bterm getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [flops_after $bterm] flops buffers
  } else {
    lassign [flop_before $bterm] flops buffers
  }

  set port_net [$bterm getNet]
  set port_buffer ""
  foreach inst $buffers {
    foreach term [$inst getITerms] {
      if {[$term getNet] eq $port_net} {
        set port_buffer $inst
      }
    }
  }

  if {$port_buffer ne "" && [llength $buffers] > 1} {
    if {[$bterm getIoType] eq "INPUT"} {
      set sample_net [[lindex [signal_terms $port_buffer OUTPUT] 0] getNet]
      foreach flop $flops {
        set data [$flop findITerm D]
        if {[$data getNet] ne $sample_net} {
          $data disconnect
          $data connect $sample_net
        }
      }
    } else {
      set input [lindex [signal_terms $port_buffer INPUT] 0]
      $input disconnect
      $input connect [[[lindex $flops 0] findITerm Q] getNet]
    }
    incr bypassed
    # Outputs list their buffers from the pin back to the flop and inputs from the pin onwards, so each is taken
    # out from the end that has just lost its loads.
    set order [expr {[$bterm getIoType] eq "INPUT" ? [lreverse $buffers] : $buffers}]
    foreach inst $order {
      if {$inst eq $port_buffer} continue
      set net [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      set loads [lmap term [$net getITerms] { if {[$term getIoType] eq "INPUT"} { set term } else continue }]
      if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }

  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend ports [list $bterm $pin_x $pin_y $flops $port_buffer]
}
if {![llength $ports]} {
  utl::error FLW 233 "no port matches $port_pattern"
}

# edge of the pins
# Rows run east to west, so the flops stack in columns along a west or an east edge. Pins on any other edge stop
# the hook.
set die [$block getDieArea]
set core [$block getCoreArea]
set sides {}
foreach port $ports {
  lassign $port bterm pin_x pin_y
  set gaps [dict create west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
              south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$side ni {west east}} {
    utl::error FLW 234 "[$bterm getName] has its pin on the $side edge, where this hook places no flops"
  }
  dict set sides $side 1
}
if {[dict size $sides] != 1} {
  utl::error FLW 234 "$port_pattern pins lie on more than one edge ([dict keys $sides])"
}
set side [dict keys $sides]
set inwards [expr {$side eq "west" ? 1 : -1}]

# rows that touch that edge of the core
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$side eq "west" && [$box xMin] == [$core xMin]} {
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax]]
  } elseif {$side eq "east" && [$box xMax] == [$core xMax]} {
    lappend rows [list $row [$box xMax] [$box yMin] [$box yMax]]
  }
}
set rows [lsort -integer -index 2 $rows]
if {![llength $rows]} {
  utl::error FLW 235 "no row reaches the $side edge of the core"
}

# slots
# Each row along the edge offers a few slots, one flop wide, counted inwards from the core edge. A slot's origin
# is where a flop's origin would go.
set items {}
set pitch 0
foreach port $ports {
  lassign $port bterm pin_x pin_y flops
  foreach flop $flops {
    lappend items [list $flop $pin_x $pin_y $bterm]
    set pitch [expr {max($pitch, [[$flop getMaster] getWidth])}]
  }
}
set items [lsort -integer -index 2 $items]
set columns [expr {([llength $items] + [llength $rows] - 1) / [llength $rows] + 2}]
set slots {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  lassign [lindex $rows $index] row edge_x row_y
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$side eq "west" ? $edge_x + $column * $pitch : $edge_x - ($column + 1) * $pitch}]
    lappend slots [list $index $column $x $row_y [expr {$row_y - $column * $pitch}]]
  }
}
set slots [lsort -integer -index 4 $slots]

# The flops are matched to slots for the least largest distance from pin to flop origin. For a trial distance, the
# pins are taken in order along the edge and each takes the free slot within reach that comes first when slots are
# ordered by their row less their depth. Halving the trial distance finds the least one that places every flop.
proc match_slots {items slots limit} {
  set taken [dict create]
  set result {}
  foreach item $items {
    lassign $item flop pin_x pin_y
    set chosen ""
    for {set index 0} {$index < [llength $slots]} {incr index} {
      if {[dict exists $taken $index]} continue
      lassign [lindex $slots $index] row column x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} {
        set chosen $index
        break
      }
    }
    if {$chosen eq ""} {
      return ""
    }
    dict set taken $chosen 1
    lappend result [lindex $slots $chosen]
  }
  return $result
}

set low 0
set high [expr {[$die dx] + [$die dy]}]
if {[match_slots $items $slots $high] eq ""} {
  utl::error FLW 235 "the rows along the $side edge hold fewer than [llength $items] flops"
}
while {$high - $low > [$block micronsToDbu 0.05]} {
  set middle [expr {($low + $high) / 2}]
  if {[match_slots $items $slots $middle] eq ""} {
    set low $middle
  } else {
    set high $middle
  }
}
set matched [match_slots $items $slots $high]

# flops and port buffers into their rows
# Within a row the flops close up towards the edge in slot order, and the port buffers of that row follow behind
# them: a buffer in front would push the flops of the second column out of the distance that the floorplan check
# holds. Every cell put here stands on legal sites and is held FIRM, because the placement optimizer otherwise drew
# flops up to 20 um towards their loads. Legalization and repair then work around them.
proc put_in_row {inst row fill inwards} {
  set width [[$inst getMaster] getWidth]
  set x [expr {$inwards > 0 ? $fill : $fill - $width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  expr {$fill + $inwards * $width}
}

set in_row [dict create]
foreach item $items slot $matched {
  dict lappend in_row [lindex $slot 0] [list [lindex $slot 1] $item]
}
set placed [dict create]
set strips {}
set worst 0
dict for {index entries} $in_row {
  lassign [lindex $rows $index] row fill row_y row_top
  set buffers {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign [lindex $entry 1] flop pin_x pin_y bterm
    set fill [put_in_row $flop $row $fill $inwards]
    dict set placed $flop 1
    lassign [$flop getLocation] x y
    set worst [expr {max($worst, abs($x - $pin_x) + abs($y - $pin_y))}]
    set port_buffer [lindex $ports [lsearch -exact -index 0 $ports $bterm] 4]
    if {$port_buffer ne "" && $port_buffer ni $buffers} {
      lappend buffers $port_buffer
    }
  }
  foreach port_buffer $buffers {
    set fill [put_in_row $port_buffer $row $fill $inwards]
    dict set placed $port_buffer 1
  }
  lappend strips [list [lindex $rows $index 1] $fill $row_y $row_top]
}

# other cells out of the way
# Cells that global placement left where the flops now stand are lined up in their row just inside the strip, so
# that legalization has little to shift and leaves the flops in place.
set moved 0
set inner_ends [dict create]
foreach strip $strips {
  lassign $strip edge_x fill bottom top
  dict set inner_ends $bottom $fill
}
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set chosen ""
  foreach strip $strips {
    lassign $strip edge_x fill bottom top
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
    if {($inwards > 0 && [$box xMin] >= $fill) || ($inwards < 0 && [$box xMax] <= $fill)} continue
    if {$chosen eq "" || ($middle >= $bottom && $middle < $top)} {
      set chosen $bottom
    }
  }
  if {$chosen eq ""} continue
  set inner [dict get $inner_ends $chosen]
  $inst setLocation [expr {$inwards > 0 ? $inner : $inner - [$box dx]}] $chosen
  dict set inner_ends $chosen [expr {$inner + $inwards * [$box dx]}]
  incr moved
}

utl::info FLW 236 [format "%d %s ports: %d flops placed on the %s edge within %.1f um of their pins (flop\
  origin), extra buffers bypassed on %d paths and %d of them removed, %d other cells moved aside" [llength $ports] \
  $port_pattern [llength $items] $side [$block dbuToMicrons $worst] $bypassed $removed $moved]
