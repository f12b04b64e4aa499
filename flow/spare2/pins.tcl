# signal pins of an earlier layout, taken over exactly
# Release 1.8 must drop into the place of the releases before it, so every signal pin takes the layer, shape and
# place that it has in the DEF named by TOP_PIN_DEF (release 1.6's placed top for the compact top, release 1.3's for
# the 160 MHz grade) instead of the I/O placer's choice, which follows the netlist. A released top's pins do not move
# after placement, so its placed DEF serves, and CI has it without routing.
# The flow then skips the I/O placer, since every pin is placed. The pins stay fixed, because global placement moves
# pins that are only placed. The supply pins come from the grid script as before.

set def_file $::env(TOP_PIN_DEF)
set stream [open $def_file r]
set lines [split [read $stream] "\n"]
close $stream

# read the PINS section
set units 0
set in_pins 0
set name ""
set pins {}
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {$line eq "END PINS"} {
    break
  }
  if {[regexp {^- (\S+) .*\+ NET} $line -> pin]} {
    set name [expr {[string match "*+ SPECIAL*" $line] ? "" : $pin}]
    set layer ""
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $x1 $y1 $x2 $y2]
    continue
  }
  if {[regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} {
    if {$layer eq "" || $orientation ne "N"} {
      utl::error FLW 250 "pin $name in $def_file has no layer or is not placed N"
    }
    lappend pins [list $name $layer $shape $x $y]
    set name ""
  }
}
if {$units == 0 || [llength $pins] == 0} {
  utl::error FLW 251 "no units or no signal pins read from $def_file"
}

# place them
set block [ord::get_db_block]
set placed 0
foreach pin $pins {
  lassign $pin name layer shape x y
  lassign $shape x1 y1 x2 y2
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 252 "pin $name of $def_file is not a port of this design"
  }
  set center_x [expr {($x + ($x1 + $x2) / 2.0) / $units}]
  set center_y [expr {($y + ($y1 + $y2) / 2.0) / $units}]
  set width [expr {double($x2 - $x1) / $units}]
  set height [expr {double($y2 - $y1) / $units}]
  place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size [list $width $height]
  incr placed
}

# every signal port of the design must have been among them
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 253 "port [$bterm getName] has no pin in $def_file"
  }
}
utl::info FLW 254 "placed $placed signal pins as in $def_file"
