# Top grid clean-up

set block [ord::get_db_block]

# Remove the M6 blockages over the tiles' clock pins
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dog_tile"} {
        lappend pins [[$inst findITerm clk] getBBox]
    }
}
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
        continue
    }
    foreach pin $pins {
        if {[$box xMin] < [$pin xMin] && [$box xMax] > [$pin xMax]
            && [$box yMin] < [$pin yMin] && [$box yMax] > [$pin yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
            break
        }
    }
}
puts "pdn clean: removed $removed clock pin blockages"
if {$removed != [llength $pins]} {
    error "pdn clean: [llength $pins] tiles but $removed clock pin blockages"
}

# Delete vias whose metal is narrower than their cuts
# pdngen puts a via where a strap end barely overlaps a crossing strap, and
# its cut then overhangs the strap end.
proc layer_span {via} {
    set spans {}
    foreach box [$via getBoxes] {
        set type [[$box getTechLayer] getType]
        set key [expr {$type eq "CUT" ? "cut" : [[$box getTechLayer] getName]}]
        set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $spans $key]} {
            lassign [dict get $spans $key] x0 y0 x1 y1
            set span [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set spans $key $span
    }
    return $spans
}

set deleted 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
                continue
            }
            set spans [layer_span $via]
            lassign [dict get $spans cut] cx0 cy0 cx1 cy1
            foreach {layer span} $spans {
                lassign $span x0 y0 x1 y1
                if {$layer ne "cut" && ($x1 - $x0 < $cx1 - $cx0 || $y1 - $y0 < $cy1 - $cy0)} {
                    odb::dbSBox_destroy $box
                    incr deleted
                    break
                }
            }
        }
    }
}
puts "pdn clean: deleted $deleted vias narrower than their cuts"
