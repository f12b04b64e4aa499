# Injection ECO, second step: slew, capacitance, fanout and hold repaired on the changed nets alone
#
# Setup is not repaired: the new paths have most of a period to spare (final.tcl reports them), and a setup repair
# here would chase the released paths, whose wires the placement estimate reads worse than their routes.

source [file join [file dirname [info script]] session.tcl]
inject_read $::env(INJECT_EDIT_DB)

set out $::env(ECO_OUT)
file mkdir $out

# Only the ECO's own cells and nets may change. Every other net and cell is held, so that the repair neither buffers
# nor resizes what the released layout already closed.
set changed [dict create]
foreach name [concat [recorded new_nets] [recorded touched_nets]] {
  dict set changed [plain $name] 1
}
set own [dict create]
foreach name [recorded new_cells] {
  dict set own [plain $name] 1
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [plain [$net getName]]]} continue
  $net setDoNotTouch 1
  incr held_nets
}
# Clock nets are held too: the new leaves were sized and placed by the edit.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
# Every existing cell, fillers included, is locked in place as well, because the repair legalizes what it inserts
# and would shift neighbours to make room; its cells go into the fill afterwards instead.
set held_cells 0
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $own [plain [$inst getName]]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  if {[is_filler $inst]} continue
  $inst setDoNotTouch 1
  incr held_cells
}
puts "held: $held_nets nets and $held_cells cells; [dict size $changed] nets may change"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

estimate_parasitics -placement
puts [format "before repair: worst setup %.4f ns, worst hold %.4f ns (estimated)" [worst max] [worst min]]
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

dict for {name placement} $status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $placement
  }
}

# the repair's cells, into the fill
setup_fill
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  lassign [inst_center $inst] x y
  place_in_fill $inst $x $y
  connect_supplies $inst
  lappend added [$inst getName]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
      record new_nets [list [[$term getNet] getName]]
    }
  }
}
record new_cells $added
record repair_cells $added

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

estimate_parasitics -placement
puts [format "repair: %d cells added (%s)" [llength $added] [join [lsort $added] " "]]
puts [format "fill: %d fillers taken out, %d added in all" [llength [recorded removed_fillers]] [llength [recorded added_fillers]]]
puts [format "after repair: worst setup %.4f ns, worst hold %.4f ns (estimated)" [worst max] [worst min]]
write_db $::env(ECO_DB_OUT)
