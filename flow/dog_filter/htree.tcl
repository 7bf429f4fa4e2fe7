# Top clock H-tree

# The flow sources this file inside a procedure, so the procedures below
# share their data through globals.
global fixed_boxes buffer_master buffer_width
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(HTREE_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "htree: buffer $::env(HTREE_BUFFER) is not loaded"
}
set buffer_width [$buffer_master getWidth]
set clock_net [$block findNet clk]

# Find each tile and its clock pin
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dog_tile"} {
        continue
    }
    if {![regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column]} {
        error "htree: tile [$inst getName] does not follow u_tile_R_C"
    }
    set pin [[$inst findITerm clk] getBBox]
    set box [$inst getBBox]
    dict set tiles $row $column [dict create inst $inst \
        x [expr {([$pin xMin] + [$pin xMax]) / 2}] \
        y [expr {([$pin yMin] + [$pin yMax]) / 2}] \
        bottom [$box yMin] top [$box yMax]]
}
set rows [dict size $tiles]
if {$rows != 3} {
    error "htree: $rows tile rows, the tree is laid out for three"
}

# Check that the taps line up by column and by row
foreach column {0 1} {
    set x [dict get $tiles 0 $column x]
    for {set row 0} {$row < $rows} {incr row} {
        if {[dict get $tiles $row $column x] != $x} {
            error "htree: the clock pins of column $column do not line up"
        }
        if {[dict get $tiles $row $column y] != [dict get $tiles $row 0 y]} {
            error "htree: the clock pins of row $row do not line up"
        }
    }
}

# Channel centre below each tile row
set channel {}
for {set row 0} {$row < $rows} {incr row} {
    set below [expr {$row == 0 ? [[$block getDieArea] yMin] : [dict get $tiles [expr {$row - 1}] 0 top]}]
    lappend channel [expr {($below + [dict get $tiles $row 0 bottom]) / 2}]
}

# Group the rows in pairs from the north
# The south row stands alone, and a balance buffer takes the place of its
# partner, so both ends of every row arm carry two buffer inputs.
set groups {{0} {1 2}}
set group_y {}
foreach group $groups {
    lappend group_y [lindex $channel [lindex $group end]]
}
set column_y [expr {([lindex $group_y 0] + [lindex $group_y 1]) / 2}]

# Keep the row arms clear of the M6 straps
# The arms run on M6, the one horizontal clock layer, at their buffers' row.
# Centred on the channel, the column arm lay on a VDD strap, and the global
# router, which needs one layer with room for the whole wide wire, read 303
# tracks of demand against 22 at the root and would not route the tree at
# its rule. Each arm moves to the middle of the nearest gap between straps.
set m6_straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[llength $m6_straps] == 0} {
    error "htree: no M6 straps found, the grid must be built before the tree"
}

proc clear_y {y x0 x1 straps window} {
    set edges {}
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y - $window && $sy0 < $y + $window} {
            lappend edges [list $sy0 $sy1]
        }
    }
    set edges [lsort -integer -index 0 $edges]
    set best ""
    set low ""
    foreach edge $edges {
        lassign $edge high top
        if {$low ne "" && $high > $low} {
            set middle [expr {($low + $high) / 2}]
            if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
                set best $middle
            }
        }
        if {$low eq "" || $top > $low} {
            set low $top
        }
    }
    if {$best eq ""} {
        error "htree: no gap between M6 straps near y [expr {$y / 1000.0}]"
    }
    return $best
}

set arm_x0 [expr {[dict get $tiles 0 0 x] - 10 * $dbu}]
set arm_x1 [expr {[dict get $tiles 0 1 x] + 10 * $dbu}]
set window [expr {20 * $dbu}]
set column_y [clear_y $column_y $arm_x0 $arm_x1 $m6_straps $window]
set group_y [lmap y $group_y {clear_y $y $arm_x0 $arm_x1 $m6_straps $window}]
puts [format "htree: column arm at y %.3f, tap arms at %s" [expr {$column_y / 1000.0}] \
    [join [lmap y $group_y {format %.3f [expr {$y / 1000.0}]}] ", "]]
set in_channel 0
for {set row 1} {$row < $rows} {incr row} {
    if {$column_y > [dict get $tiles [expr {$row - 1}] 0 top] && $column_y < [dict get $tiles $row 0 bottom]} {
        set in_channel 1
    }
}
if {!$in_channel} {
    error "htree: the column buffers at y [expr {$column_y / double($dbu)}] would stand over a tile"
}

# Note the cells that legalization cannot move
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lappend fixed_boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend fixed_boxes [$blockage getBBox]
}

proc overlaps_fixed {llx lly urx ury} {
    global fixed_boxes
    foreach box $fixed_boxes {
        if {$llx < [$box xMax] && [$box xMin] < $urx && $lly < [$box yMax] && [$box yMin] < $ury} {
            return 1
        }
    }
    return 0
}

# Place a tree buffer with its centre near a point, on a free site
proc place_tree_buffer {name x y} {
    global buffer_master buffer_width fixed_boxes
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $buffer_master $name]
    # Tie the supplies here: the tree's cells are dont_touch, and
    # global_connect passes dont_touch cells by.
    foreach pin {VDD VSS} {
        [$inst findITerm $pin] connect [$block findNet $pin]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (($x - $buffer_width / 2 - [$box xMin]) / $site) * $site}]
        for {set shift 0} {$shift < 40} {incr shift} {
            foreach llx [list [expr {$start + $shift * $site}] [expr {$start - $shift * $site}]] {
                set urx [expr {$llx + $buffer_width}]
                if {$llx < [$box xMin] || $urx > [$box xMax]} {
                    continue
                }
                if {[overlaps_fixed $llx [$box yMin] $urx [$box yMax]]} {
                    continue
                }
                $inst setOrient [$row getOrient]
                $inst setLocation $llx [$box yMin]
                $inst setPlacementStatus FIRM
                lappend fixed_boxes [$inst getBBox]
                return $inst
            }
        }
    }
    error "htree: no free site for $name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Tree nets take a suffix of their own: a net named like a cell stops the
# netlist's readers (a Verilog wire and an instance may not share a name).
proc tree_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Take every sink off the port net
set flop_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] getName] ne "dog_tile"} {
        lappend flop_pins $term
    }
    $term disconnect
}

# Entry buffer at the clock pin and trunk up the spine
set port_box [[$block findBTerm clk] getBBox]
set entry_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_x [expr {([dict get $tiles 0 0 x] + [dict get $tiles 0 1 x]) / 2}]
set entry [place_tree_buffer htree_entry $entry_x [expr {[[$block getCoreArea] yMin] + 1}]]
[$entry findITerm A] connect $clock_net
set trunk [place_tree_buffer htree_trunk $root_x [expr {$column_y / 2}]]
set net [tree_net htree_trunk]
[$entry findITerm Y] connect $net
[$trunk findITerm A] connect $net
set root [place_tree_buffer htree_root $root_x $column_y]
set net [tree_net htree_root]
[$trunk findITerm Y] connect $net
[$root findITerm A] connect $net

# Column arms from the root, with the top's own branch beside it
set columns_net [tree_net htree_columns]
[$root findITerm Y] connect $columns_net
set spine [place_tree_buffer htree_spine $root_x [expr {$column_y + 300}]]
[$spine findITerm A] connect $columns_net
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[$spine findITerm Y] connect $top_net
foreach term $flop_pins {
    $term connect $top_net
}

# Column buffers and the tap buffers of each row group
# Each column has one buffer for its south arm and one for its north arm.
# The two buffers at an arm's end stand side by side, so every tap arm has
# the same short jog.
set gap [expr {2 * $buffer_width}]
foreach column {0 1} {
    set x [dict get $tiles 0 $column x]
    foreach group $groups y $group_y arm {south north} side {-1 1} {
        set column_buffer [place_tree_buffer htree_column_${column}_$arm [expr {$x + $side * $gap / 2}] $column_y]
        [$column_buffer findITerm A] connect $columns_net
        set column_net [tree_net htree_column_${column}_$arm]
        [$column_buffer findITerm Y] connect $column_net
        set loads $group
        if {[llength $loads] == 1} {
            lappend loads balance
        }
        foreach load $loads load_side {-1 1} {
            set name [expr {$load eq "balance" ? "htree_balance_$column" : "htree_tap_${load}_$column"}]
            set buffer [place_tree_buffer $name [expr {$x + $load_side * $gap / 2}] $y]
            [$buffer findITerm A] connect $column_net
            if {$load eq "balance"} {
                continue
            }
            set tap_net [tree_net htree_tap_${load}_$column]
            [$buffer findITerm Y] connect $tap_net
            [[dict get $tiles $load $column inst] findITerm clk] connect $tap_net
        }
    }
}
puts "htree: [llength $flop_pins] top flops moved to clk_top, [expr {2 * $rows}] taps wired"

# Wide wires on the tree
# Sign-off's drc on the top built with 64 nm tree wires, twice the minimum
# width, found M6.W.3 (no even multiple of the minimum width) at the wire
# ends. 160 nm is an odd multiple and a width of the layers' width table.
# The rule is made here and put on the tree's nets only where tree_rule.tcl
# says.
create_ndr -name htree_wide -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set tree_nets {}
foreach net [$block getNets] {
    if {[string match htree_* [$net getName]]} {
        lappend tree_nets [$net getName]
    }
}

# Keep the tree as built
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells htree_*]

# Report the tree
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts [format "htree: %-18s at (%8.3f, %8.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
