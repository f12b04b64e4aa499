# Figures of a placed slice for the choice of macro arrangement: the local density of each lane band, the length of
# each lane's wires to its checkpoint bank and scratchpad, and the global router's congestion on the placed cells.

read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# lane bands: the free rows between the scratchpad of a lane and the nearest checkpoint bank
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macro_box {macros pattern} {
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} { return [$inst getBBox] }
    }
    error "no macro $pattern"
}
set sp_a [macro_box $macros "u_lane_a*scratchpad*"]
set sp_b [macro_box $macros "u_lane_b*scratchpad*"]
set cp_a [macro_box $macros "u_lane_a*checkpoint*"]
set cp_b [macro_box $macros "u_lane_b*checkpoint*"]
set middle_top [expr {max([$cp_a yMax], [$cp_b yMax])}]
set middle_bottom [expr {min([$cp_a yMin], [$cp_b yMin])}]
# each band: rows whose middle lies between the lane's scratchpad and the checkpoint row
set bands [dict create north [list $middle_top [$sp_a yMin]] south [list [$sp_b yMax] $middle_bottom]]
foreach name {north south} {
    lassign [dict get $bands $name] low high
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set mid [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$mid > $low && $mid < $high} {
            set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
        }
    }
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        set cy [expr {$y + [$master getHeight] / 2}]
        if {$cy > $low && $cy < $high} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr cells
        }
    }
    puts [format "band %s: %.1f um high, %d cells, %.0f um2 of cells in %.0f um2 of rows, local density %.1f%%" \
        $name [um [expr {$high - $low}]] $cells $cell_area $row_area [expr {100.0 * $cell_area / max($row_area, 1)}]]
}

# wires to the SRAMs: half-perimeter length of every data, address and enable net of each macro
# Clock, reset and test nets span the whole slice, so nets with more than 16 pins are left out.
foreach inst $macros {
    set total 0.0
    set longest 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 16} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            set box [$other getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
        incr nets
    }
    puts [format "sram %s: %d nets, half-perimeter %.0f um in all, mean %.1f um, longest %.1f um" \
        [$inst getName] $nets $total [expr {$total / max($nets, 1)}] $longest]
}

write_def $::env(SLICE_PLACED_DEF)

# global route of the placed cells with the slice's layer settings, for the congestion report
source $::env(SLICE_FLOW_DIR)/routing_layers.tcl
source $::env(SLICE_FLOW_DIR)/global_route.tcl
global_route -congestion_report_file $::env(SLICE_CONGESTION) -allow_congestion -verbose
