# Spare-cell clusters, placed among their regions' cells after global placement, then the level's scan stitching

foreach lib $::env(SPARE_LIBS) {
    read_liberty $lib
}
read_db $::env(SPARE_DB)
read_sdc $::env(SPARE_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc read_table {path} {
    set rows {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend rows $line
    }
    close $file
    return $rows
}

# cluster mix and regions
set roles {}
foreach row [read_table $::env(SPARE_CLUSTER)] {
    lassign $row role cell
    if {[$db findMaster $cell] eq "NULL"} {
        utl::error FLW 201 "spare cell $cell is not in the libraries"
    }
    lappend roles $role $cell
}
set total 0
set regions {}
foreach row [read_table $::env(SPARE_REGIONS)] {
    if {[lindex $row 0] eq "total"} {
        set total [lindex $row 1]
        continue
    }
    set patterns [lrange $row 2 end]
    dict set regions [lindex $row 0] [dict create planned [lindex $row 1] patterns $patterns]
    set registers([lindex $row 0]) {}
}
if {$total < [dict size $regions]} {
    utl::error FLW 202 "the regions file gives $total clusters for [dict size $regions] regions"
}

proc matches {name patterns} {
    set found 0
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
            if {[string match [string range $pattern 1 end] $name]} {
                return 0
            }
        } elseif {[string match $pattern $name]} {
            set found 1
        }
    }
    return $found
}

proc is_register {inst} {
    expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

# registers by name
set owner [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![is_register $inst]} continue
    set name [plain_name $inst]
    dict for {region entry} $regions {
        if {[matches $name [dict get $entry patterns]]} {
            lappend registers($region) $inst
            dict set owner [$inst getId] $region
            break
        }
    }
}

# logic by fan-in
# The netlist is flat, so only the registers keep their modules' names. Each gate joins the region of the first
# register whose data inputs it reaches, walking back up to registers, ports and macros.
set skipped_pins {CLK SCD SCE RESET_B}
dict for {region entry} $regions {
    if {[llength $registers($region)] == 0} {
        utl::error FLW 203 "region $region has no registers"
    }
    set cells($region) $registers($region)
    set front $registers($region)
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [[$term getMTerm] getName] in $skipped_pins} continue
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach source [$net getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[dict exists $owner [$driver getId]] || [[$driver getMaster] isBlock] || [is_register $driver]} continue
                    dict set owner [$driver getId] $region
                    lappend cells($region) $driver
                    lappend next $driver
                }
            }
        }
        set front $next
    }
}

# clusters per region
# Every region gets one cluster, and each further cluster goes to the region with the most cells per cluster
# (the Sainte-Lague rule), so that the shares follow the regions' cells.
dict for {region entry} $regions {
    dict set regions $region count 1
}
for {set given [dict size $regions]} {$given < $total} {incr given} {
    set best ""
    dict for {region entry} $regions {
        set quotient [expr {double([llength $cells($region)]) / ([dict get $entry count] + 0.5)}]
        if {$best eq "" || $quotient > $best_quotient} {
            set best $region
            set best_quotient $quotient
        }
    }
    dict set regions $best count [expr {[dict get $regions $best count] + 1}]
}
set mismatch 0
dict for {region entry} $regions {
    set line [format "region %-18s %6d cells %4d registers %3d clusters (planned %d)" $region \
        [llength $cells($region)] [llength $registers($region)] [dict get $regions $region count] [dict get $entry planned]]
    utl::info FLW 204 $line
    if {[dict get $regions $region count] != [dict get $entry planned]} {
        set mismatch 1
    }
}
if {$given != $total || $mismatch} {
    utl::error FLW 205 "the clusters per region differ from the regions file"
}

# keep-outs
# No cluster goes within 15 um of a macro (its 10 um keep-out and a margin for legalization), nor into a channel
# between the slices of a top.
set keep_out [expr {15 * $dbu}]
set blocked {}
set slices {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    if {[[$inst getMaster] getName] eq "vpu_slice"} {
        lappend slices $box
    }
}
if {[llength $slices]} {
    set channel_left [tcl::mathfunc::min {*}[lmap box $slices {$box xMax}]]
    set channel_right [tcl::mathfunc::max {*}[lmap box $slices {$box xMin}]]
    lappend blocked [list [expr {$channel_left - $keep_out}] [[$block getCoreArea] yMin] \
        [expr {$channel_right + $keep_out}] [[$block getCoreArea] yMax]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_free {point blocked} {
    lassign $point x y
    foreach box $blocked {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 0
        }
    }
    return 1
}

# Each region's cells are cut in turn along the longer side of their extent into as many groups as it has clusters,
# and each cluster goes to the free register nearest its group's centroid, so that it sits beside the region's own
# registers even where a group is mostly wide logic such as a multiplier's array.
proc split_groups {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $count))}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc nearest_free {points x y blocked} {
    set candidates [lmap point $points {
        list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] $point
    }]
    foreach candidate [lsort -real -index 0 $candidates] {
        set point [lindex $candidate 1]
        if {[is_free $point $blocked]} {
            return [lrange $point 0 1]
        }
    }
    return {}
}

proc site_of {group region_registers blocked} {
    set count [llength $group]
    set x 0
    set y 0
    foreach point $group {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set registers [lmap point $group {
        if {![lindex $point 2]} continue
        set point
    }]
    set site [nearest_free $registers $x $y $blocked]
    if {$site eq ""} {
        set site [nearest_free $region_registers $x $y $blocked]
    }
    return $site
}

# clock and scan enable of the nearest register
# A spare flop hangs on the register's clock before any clock gate, at the clock port's own net, so that the tree
# builder clocks it as an ordinary sink, and takes the register's scan enable net.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
    return $net
}

proc nearest_register {registers point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst $registers {
        lassign [centre $inst] rx ry
        set distance [expr {hypot($rx - $x, $ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# cluster cells and ties
# Every gate input and the flop's data input are tied low, the flop's reset is tied inactive, and no tie cell drives
# more than the Liberty fanout limit of 8 inputs.
set fanout_limit 8
set row_height [expr {int(3.78 * $dbu)}]
set row_width [expr {int(20 * $dbu)}]
set low_master [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

proc place_near {inst site offset row_height row_width} {
    lassign $site x y
    set width [[$inst getMaster] getWidth]
    lassign $offset along row
    if {$along + $width > $row_width} {
        set along 0
        incr row
    }
    $inst setLocation [expr {$x - $row_width / 2 + $along}] [expr {$y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    list [expr {$along + $width}] $row
}

set number 0
set spare_cells 0
set untouched {}
dict for {region entry} $regions {
    set points [lmap inst $cells($region) {
        lassign [centre $inst] x y
        list $x $y [is_register $inst]
    }]
    set region_registers [lmap inst $registers($region) {
        lassign [centre $inst] x y
        list $x $y 1
    }]
    foreach group [split_groups $points [dict get $regions $region count]] {
        set site [site_of $group $region_registers $blocked]
        if {$site eq ""} {
            utl::error FLW 206 "no free place for a cluster of region $region"
        }
        set prefix [format "spare_%s_c%02d" $region $number]
        incr number
        set offset {0 0}
        set low_pins {}
        set cluster {}
        foreach {role cell} $roles {
            set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$role]
            set offset [place_near $inst $site $offset $row_height $row_width]
            lappend cluster $inst
            if {$role eq "flop"} {
                set flop $inst
                lappend low_pins [$inst findITerm D]
                continue
            }
            lappend untouched $inst
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend low_pins $term
                }
            }
        }
        for {set tie 0} {$tie * $fanout_limit < [llength $low_pins]} {incr tie} {
            set inst [odb::dbInst_create $block $low_master ${prefix}_tielo_$tie]
            set offset [place_near $inst $site $offset $row_height $row_width]
            set net [odb::dbNet_create $block ${prefix}_low_$tie]
            [$inst findITerm L_LO] connect $net
            foreach term [lrange $low_pins [expr {$tie * $fanout_limit}] [expr {($tie + 1) * $fanout_limit - 1}]] {
                $term connect $net
            }
            lappend untouched $inst
            lappend cluster $inst
        }
        set inst [odb::dbInst_create $block $high_master ${prefix}_tiehi_0]
        set offset [place_near $inst $site $offset $row_height $row_width]
        set net [odb::dbNet_create $block ${prefix}_high_0]
        [$inst findITerm L_HI] connect $net
        [$flop findITerm RESET_B] connect $net
        lappend untouched $inst
        lappend cluster $inst

        # flop on its region's clock and scan enable, reading its own output until the chains are stitched
        set register [nearest_register $registers($region) $site]
        set clock [clock_root [[$register findITerm CLK] getNet]]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SCE] connect [[$register findITerm SCE] getNet]
        set output [odb::dbNet_create $block ${prefix}_flop_q]
        [$flop findITerm Q] connect $output
        [$flop findITerm SCD] connect $output
        incr spare_cells [llength $cluster]
        utl::info FLW 207 [format "%s at (%.2f, %.2f) um, %d cells, clock %s" $prefix \
            [expr {double([lindex $site 0]) / $dbu}] [expr {double([lindex $site 1]) / $dbu}] [llength $cluster] \
            [$clock getName]]
    }
}
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            utl::error FLW 208 "[$inst getName] has no supply on [[$term getMTerm] getName]"
        }
    }
}
utl::info FLW 209 "$number spare clusters, $spare_cells cells"

# scan chains with the spare flops in them
source $::env(SPARE_STITCH)

# The gates and ties keep their places and pins through repair. The flops stay free, because the tree builder
# stops at a dont_touch sink.
foreach inst $untouched {
    $inst setDoNotTouch 1
}

write_db $::env(SPARE_DB_OUT)
