# Scan chain stitching

# Chains are cut from one walk over the scan flops, grouped by clock net
# and in a serpentine over horizontal bands inside each group. Flops on one
# gated clock share a subtree, so the links inside a group see little skew
# and need few hold buffers. Links that hop between gated trees saw up to
# 90 ps of hold violation at global route. SDFH has only QN, so every link
# inverts, which the shift test accounts for. A chain is built for every
# scan_out port that the RTL ties low. At the top the other scan ports pass
# through the tiles' own chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]

# Walk the scan flops by clock net
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        error "scan stitch: [$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list [$clock getName] $row $key $inst]
}
set flops [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]

# Find the chains that the RTL left open
proc tied_low {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
    }
    return [string match TIELO* $master]
}

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [tied_low [$bterm getNet]]} {
        lappend chains $index
    }
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    error "scan stitch: no scan_out port is tied low, so there is no chain to build"
}
set count [llength $flops]
if {$count < [llength $chains]} {
    error "scan stitch: $count scan flops for [llength $chains] chains"
}

# Find the net that feeds a chain from its scan_in port
proc chain_source {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            return [[[$load getInst] findITerm Y] getNet]
        }
    }
    if {[llength $loads] > 0} {
        error "scan stitch: scan_in\[$index\] already drives logic"
    }
    return $net
}

# Hang a chain's last QN on its scan_out port, replacing the RTL's tie
proc chain_sink {block index qn_net} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan stitch: scan_out\[$index\] has no driver"
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match BUF* $master]} {
        set input [$driver_inst findITerm A]
        set tie_net [$input getNet]
        $input connect $qn_net
    } elseif {[string match TIELO* $master]} {
        set tie_net $net
        $port connect $qn_net
    } else {
        error "scan stitch: scan_out\[$index\] is driven by $master, not a tie"
    }
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]] || [llength [$tie_net getITerms]] != 1} {
        error "scan stitch: scan_out\[$index\] does not come from a lone tie"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

# Cut the walk into chains and link them
set position 0
foreach index $chains {
    set chain_number [lsearch $chains $index]
    set end [expr {($chain_number + 1) * $count / [llength $chains]}]
    set previous [chain_source $block $index]
    set length 0
    for {} {$position < $end} {incr position} {
        set inst [lindex $flops $position 3]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_$position"]
            $output connect $previous
        }
        incr length
    }
    chain_sink $block $index $previous
    puts "scan stitch: chain $index has $length flops"
}
