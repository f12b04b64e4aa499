# Scan chain stitching

set block [ord::get_db_block]
set chain_count 4
set strip_height [expr {5 * 3.78}]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# scan flops by place
# Four chains run from scan_in[i] to scan_out[i]. We order the flops along a serpentine over strips of five rows,
# from the south edge next to the ports, and cut the order into four equal parts, so each link joins neighbours.
# The slice has one clock, so no chain needs a lockup latch.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set strip [expr {int(([ord::dbu_to_microns $y] - $core_bottom) / $strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend flops [list $strip $along $inst]
}
set flops [lsort -real -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 121 "only $flop_count scan flops for $chain_count chains"
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 122 "the netlist has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The RTL ties each scan output low; the tie cell goes when the port joins the last flop of its chain.
proc join_output {block name net} {
    set port [$block findBTerm $name]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach term [$old getITerms] {
            set inst [$term getInst]
            set signal_pins [lmap pin [[$inst getMaster] getMTerms] {
                if {[$pin getSigType] in {POWER GROUND}} continue
                set pin
            }]
            if {[llength $signal_pins] == 1 && [$term isOutputSignal]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry [lrange $flops $first $last] {
        set inst [lindex $entry 2]
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    join_output $block "scan_out\[$chain\]" $previous
    utl::info FLW 123 "chain $chain: [expr {$last - $first + 1}] flops"
}

# scan port buffers
# The flow buffers the ports before global placement, while the scan ports are still unused, so each scan port
# gets its own buffer here, placed at the port and legalized with the rest.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]

proc buffer_port {block master name} {
    set port [$block findBTerm $name]
    set outer [$port getNet]
    set label [string map {[ _ ] {}} $name]
    set inner [odb::dbNet_create $block "${label}_buffered"]
    set buffer [odb::dbInst_create $block $master "${label}_buffer"]
    if {[$port getIoType] eq "INPUT"} {
        foreach term [$outer getITerms] {
            $term disconnect
            $term connect $inner
        }
    } else {
        $port disconnect
        $port connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
    $buffer setLocation [[$port getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    buffer_port $block $port_buffer "scan_in\[$chain\]"
    buffer_port $block $port_buffer "scan_out\[$chain\]"
}
global_connect
