# Constraint, macro and supply checks of a placed stage, one PASS or FAIL line each

proc verdict {name passed detail} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
}

foreach lib $::env(SLICE_LIBS) {
    read_liberty $lib
}
read_db $::env(SLICE_DB)
set block [ord::get_db_block]

# constraints
# Every object query of the SDC must find something, so each query is counted while the file is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::empty_queries {}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [format {
        set found [checked_%1$s {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries [concat %1$s $args]
        }
        return $found
    } $query]
}
read_sdc $::env(SLICE_SDC)
foreach query $queries {
    rename $query {}
    rename checked_$query $query
}
verdict "constraint queries" [expr {![llength $::empty_queries]}] \
    "[llength $::empty_queries] match nothing [join $::empty_queries {; }]"

set constrained [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops]
verdict "constrained endpoints" $constrained "check_setup [expr {$constrained ? {is clean} : {reports the gaps above}}]"

# macros
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "$name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
verdict "macros" [expr {[llength $macros] && ![llength $faults]}] "[llength $macros] macros [join $faults {; }]"

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
verdict "supply pins" [expr {![llength $loose]}] "[llength $loose] not on a supply net [lrange $loose 0 9]"

# The cells are not yet legal at global placement, so the grid is checked as a floorplan: straps, vias and the
# SRAMs' pins in one piece with the slice's supply pins.
foreach net {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict "grid $net" $joined [expr {$joined ? "in one piece" : $message}]
}
