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

# Find the M7 supply shapes, which the vertical arms must clear
set m7_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Middle of the nearest M7 gap on one side of x, clear over a span of y
# The supply grid has M7 stubs in the channels as well as straps over the
# tiles. A column arm that ended on a channel stub, or a tap wire that had to
# jog on M6 between the straps at a tile's clock pin, left the global router
# no room for the wide rule there (a demand of 300 tracks against 1 to 16),
# and it rerouted one arm of the west column 16 um to the east.
proc arm_x {x side y0 y1 shapes min_width} {
    set edges {}
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sy1 > $y0 && $sy0 < $y1 && $sx1 > $x - 30000 && $sx0 < $x + 30000} {
            lappend edges [list $sx0 $sx1]
        }
    }
    set best ""
    set low ""
    foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge high top
        if {$low ne "" && $high - $low >= $min_width && ($low > $x || $high < $x)} {
            set middle [expr {($low + $high) / 2}]
            if {$side * ($middle - $x) > 0 && ($best eq "" || abs($middle - $x) < abs($best - $x))} {
                set best $middle
            }
        }
        if {$low eq "" || $top > $low} {
            set low $top
        }
    }
    if {$best eq ""} {
        error "htree: no M7 gap on side $side of x [expr {$x / 1000.0}]"
    }
    return $best
}

# Offset from a buffer's centre to its output pin
set output_offset ""
foreach mterm [$buffer_master getMTerms] {
    if {[$mterm getName] eq "Y"} {
        set pin_box [$mterm getBBox]
        set output_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $buffer_width / 2}]
    }
}
if {$output_offset eq ""} {
    error "htree: $::env(HTREE_BUFFER) has no pin Y"
}

# M7 stubs of the supply grid in the channels
set m7_stubs {}
foreach shape $m7_shapes {
    lassign $shape sx0 sy0 sx1 sy1
    set over_tile 0
    dict for {row columns} $tiles {
        set tile [dict get $columns 0]
        if {$sy1 > [dict get $tile bottom] && $sy0 < [dict get $tile top]} {
            set over_tile 1
        }
    }
    if {!$over_tile} {
        lappend m7_stubs $shape
    }
}

# Row for a tap buffer between an arm and a tile edge
# The buffer stands where its output wire leaves the channel clear of the M7
# stubs and its via lands clear of the M6 straps, nearest the arm.
proc tap_y {x y edge stubs m6_shapes row_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$dbu * 6 / 10}]
    set side_reach [expr {$dbu * 45 / 100}]
    set via_reach [expr {$dbu * 2 / 10}]
    set step [expr {$edge > $y ? $row_height : -$row_height}]
    for {set candidate $y} {($edge - $candidate) * $step > 2 * $row_height} {incr candidate $step} {
        if {$step > 0} {
            set low [expr {$candidate - $reach}]
            set high $edge
        } else {
            set low $edge
            set high [expr {$candidate + $reach}]
        }
        set clear 1
        foreach shape $stubs {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 > $x - $side_reach && $sx0 < $x + $side_reach && $sy1 > $low && $sy0 < $high} {
                set clear 0
            }
        }
        set middle [expr {$candidate + $row_height / 2}]
        foreach shape $m6_shapes {
            lassign $shape sx0 sy0 sx1 sy1
            if {$sx1 > $x - $side_reach && $sx0 < $x + $side_reach \
                && $sy1 > $middle - $via_reach && $sy0 < $middle + $via_reach} {
                set clear 0
            }
        }
        if {$clear} {
            return $candidate
        }
    }
    error "htree: no clear row for a tap at x [expr {$x / 1000.0}] between y [expr {$y / 1000.0}] and [expr {$edge / 1000.0}]"
}

# Column buffers and the tap buffers of each row group
# Each tap buffer has its output under its tile's clock pin, so the tap wire
# runs straight up or down on M7. A tap that feeds the tile above starts two
# rows above the arm, so the two taps of a group never share a row. The
# column arms run in M7 gaps of their own, the south arm to the west of the
# taps and the north arm to the east.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set min_gap [expr {2 * $dbu}]
foreach column {0 1} {
    set pin_x [dict get $tiles 0 $column x]
    foreach group $groups y $group_y arm {south north} side {-1 1} {
        set taps {}
        foreach load $group {
            set tile [dict get $tiles $load $column]
            set edge [expr {[dict get $tile bottom] > $y ? [dict get $tile bottom] : [dict get $tile top]}]
            set start [expr {$edge > $y ? $y + 2 * $row_height : $y}]
            lappend taps $load [tap_y $pin_x $start $edge $m7_stubs $m6_straps $row_height]
        }
        set tap_rows [dict values $taps]
        set low [expr {[tcl::mathfunc::min $column_y {*}$tap_rows] - $dbu}]
        set high [expr {[tcl::mathfunc::max $column_y {*}$tap_rows] + $dbu}]
        set x [arm_x $pin_x $side $low $high $m7_shapes $min_gap]
        puts [format "htree: %s arm of column %d on M7 at x %.3f" $arm $column [expr {$x / 1000.0}]]
        set column_buffer [place_tree_buffer htree_column_${column}_$arm [expr {$x - $output_offset}] $column_y]
        [$column_buffer findITerm A] connect $columns_net
        set column_net [tree_net htree_column_${column}_$arm]
        [$column_buffer findITerm Y] connect $column_net
        if {[llength $group] == 1} {
            set balance [place_tree_buffer htree_balance_$column $x [lindex $tap_rows 0]]
            [$balance findITerm A] connect $column_net
        }
        dict for {load tap_row} $taps {
            set buffer [place_tree_buffer htree_tap_${load}_$column [expr {$pin_x - $output_offset}] $tap_row]
            [$buffer findITerm A] connect $column_net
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
