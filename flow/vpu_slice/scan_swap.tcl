# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

proc term_names {master} {
    lsort [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        $term getName
    }]
}

proc drive_suffix {master} {
    regexp {_(\d+)$} [$master getName] -> drive
    return $drive
}

# scan twin of each flop kind
set plain_flops {}
set scan_flops {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} continue
        set names [term_names $master]
        if {"CLK" ni $names || "Q" ni $names} continue
        if {"SCD" in $names && "SCE" in $names} {
            lappend scan_flops $master
        } elseif {"D" in $names} {
            lappend plain_flops $master
        }
    }
}
set twin {}
foreach master $plain_flops {
    set wanted [lsort [concat [term_names $master] SCD SCE]]
    foreach candidate $scan_flops {
        if {[term_names $candidate] eq $wanted && [drive_suffix $candidate] eq [drive_suffix $master]} {
            dict set twin [$master getName] $candidate
        }
    }
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 111 "the netlist has no scan_en net"
}

# Every flop becomes the scan flop of the same function and drive, with its test enable on scan_en. The database
# swaps only masters with the same pins, so each flop is made anew under its own name with the same connections,
# which keeps the register names that the equivalence check pairs. Until the chains are stitched after global
# placement, each scan data pin reads the flop's own output.
proc replace_flop {block inst master scan_enable} {
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend connections [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan_flop findITerm SCD] connect [$output getNet]
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twin $name]} {
        replace_flop $block $inst [dict get $twin $name] $scan_enable
        incr swapped
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" && [$inst findITerm SCE] eq "NULL"} {
        utl::warn FLW 112 "[$inst getName] ($name) has no scan twin"
    }
}
utl::info FLW 113 "swapped $swapped flops to scan flops"
