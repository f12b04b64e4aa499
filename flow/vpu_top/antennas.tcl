# antenna diodes at the slices' edges

# The slice's abstract carries no antenna areas, so the antenna check sees neither the gates behind a slice's inputs
# nor the drivers behind its outputs, and passes wires that can break the rule in silicon. We protect both ends
# before global routing: a diode beside every signal input of a slice, and one beside every top gate that a slice
# output drives. The clock nets are left to the tree.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set spine_step 12.0

proc add_diode {block master index net x y} {
  set inst [odb::dbInst_create $block $master "slice_antenna_$index"]
  $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set inputs 0
set gates 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "vpu_slice"} continue
  set slice_box [$slice getBBox]
  set slice_middle [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
  foreach term [$slice getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$term isInputSignal]} {
      set pin_box [$term getBBox]
      set x [ord::dbu_to_microns [$pin_box xMin]]
      set y [ord::dbu_to_microns [$pin_box yMin]]
      if {[$pin_box yMin] < $slice_middle} {
        set y [expr {$y - $spine_step}]
      } else {
        set y [expr {$y + $spine_step}]
      }
      add_diode $block $diode [expr {$inputs + $gates}] $net $x $y
      incr inputs
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode [expr {$inputs + $gates}] $net [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
        incr gates
      }
    }
  }
}

global_connect
detailed_placement
source [file join [file dirname [info script]] channels.tcl]
utl::info FLW 151 "antenna diodes beside $inputs slice inputs and $gates gates behind slice outputs"
