# Top flop clock balance

# Place the top's own flops in the tiles' arrival window. Their tree hangs on
# htree_spine beside the root, and a chain of buffers ahead of it brings their
# mean arrival to the mean tap arrival plus the tile's own insertion.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Hang far clock pins on a near leaf
# The tree builder's clusters left a few flops up to 150 um from their leaf
# buffer (u_reset.rst_q2 read 159.5 ps of clock slew at TT in sign-off,
# against 60). Such a pin moves to the nearest leaf of the top's tree with
# room, or, with none in reach, to a buffer of its own beside it, driven
# from the net above its old leaf, so that it stays at the leaves' depth.
# The tree builder also hung u_distribute.row_cfg[0][44] on a branch net
# 61 um from its buffer (83.6 ps of clock slew at TT): a flop on a branch
# net moves the same way at any distance, and its own buffer hangs on that
# branch net.
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {40 * $dbu}]
set leaf_reach [expr {30 * $dbu}]
set leaf_room 24
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set leaves [dict create]
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_top [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    dict set leaves [$net getName] [list $net [inst_centre [$driver getInst]] \
        [expr {[llength [$net getITerms]] - 1}]]
}
set far_pins 0
set own_leaves 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set here [inst_centre $inst]
    set branch 0
    if {[dict exists $leaves [$net getName]]} {
        lassign [dict get $leaves [$net getName]] _ leaf_at
        set distance [manhattan $here $leaf_at]
        if {$distance <= $far_limit} {
            continue
        }
    } elseif {[string match clknet_*_clk_top [$net getName]]} {
        # A flop on a branch net sits above the leaves' depth, wherever it is
        set branch 1
        set distance [manhattan $here [inst_centre [[$net getFirstOutput] getInst]]]
    } else {
        continue
    }
    set best ""
    set best_distance $leaf_reach
    dict for {name entry} $leaves {
        lassign $entry candidate at sinks
        if {$sinks >= $leaf_room || $candidate eq $net} {
            continue
        }
        set candidate_distance [manhattan $here $at]
        if {$candidate_distance < $best_distance} {
            set best $name
            set best_distance $candidate_distance
        }
    }
    $clock_pin disconnect
    if {$best ne ""} {
        lassign [dict get $leaves $best] target at sinks
        $clock_pin connect $target
        dict set leaves $best [list $target $at [expr {$sinks + 1}]]
        puts [format "clock balance: %s/CLK moved from %s (%.1f um) to %s (%.1f um)" \
            [$inst getName] [$net getName] [expr {$distance / double($dbu)}] \
            $best [expr {$best_distance / double($dbu)}]]
    } else {
        set leaf_buffer [[$net getFirstOutput] getInst]
        set parent [expr {$branch ? $net : [[$leaf_buffer findITerm A] getNet]}]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clock_near_leaf_$own_leaves]
        set own_net [odb::dbNet_create $block clock_near_leaf_${own_leaves}_net]
        $own_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $own_net
        $clock_pin connect $own_net
        $buffer setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
        $buffer setPlacementStatus PLACED
        puts [format "clock balance: %s/CLK moved from %s (%.1f um) to its own leaf %s on %s" \
            [$inst getName] [$net getName] [expr {$distance / double($dbu)}] \
            [$buffer getName] [$parent getName]]
        incr own_leaves
    }
    incr far_pins
}
puts "clock balance: $far_pins far clock pins moved, $own_leaves of them to a leaf of their own"
if {$far_pins} {
    global_connect
    detailed_placement
}

# Read the tile's insertion from its slow view
# A view written before the tile's tree is built has ideal clocks inside, so
# its arcs start at the tap, and its min_clock_tree_path is 0.
set tile_view {}
foreach file $::env(WC_LIB_FILES) {
    if {[string match *dog_tile*.lib $file]} {
        set tile_view $file
    }
}
if {$tile_view eq ""} {
    error "clock balance: no tile view among the slow libraries"
}
set channel [open $tile_view]
set text [read $channel]
close $channel
set start [string first {pin("clk")} $text]
if {$start < 0} {
    error "clock balance: $tile_view has no clk pin"
}
set clock_pin [string range $text $start [expr {$start + 1200}]]
set latency {}
foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $clock_pin -> value]} {
        error "clock balance: no ${kind}_clock_tree_path on the clk pin of $tile_view"
    }
    lappend latency $value
}
lassign $latency tile_min tile_max
set tile_insertion [expr {$tile_min > 0 ? ($tile_min + $tile_max) / 2 : 0.0}]
puts [format "clock balance: tile view %s, insertion %.1f to %.1f ps" \
    [file tail $tile_view] $tile_min $tile_max]

# Take the routed tile's late mean flop arrival where the views have it
# Flat timing judges skew on late arrivals over the flops of both levels,
# and counts the port budgets from the flop nearest the mean of all of
# them, which the tiles' flops outnumber 15 to 1. So the top's flops are
# balanced to the tiles' late mean flop arrival, plus an adjustment for
# what this estimate does not see: the tile's own mean is read with an
# ideal clock at its port, and the global-route estimate puts the taps
# early against the extracted tree. On the tile of commit f9811f1 and the
# top of 9caa346, this balance put the top's flops at 469.4 ps with a
# target of the taps (211.0 ps) plus the tile's sign-off mean (247.3 ps),
# and flat timing at SS then read the tiles' flops at a late mean of
# 531.1 ps and the top's at 478.1 ps. With the tile's late mean (264.3 ps
# on that tile) in place of its sign-off mean, the top's flops reach the
# tiles' mean with TOP_FLOP_LATENCY_ADJUST of 47 ps.
set mean_file [file join [file dirname $tile_view] dog_tile_clock_mean.txt]
set adjust $::env(TOP_FLOP_LATENCY_ADJUST)
if {[file exists $mean_file]} {
    set channel [open $mean_file]
    set figures [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\w+)\s+(\S+)$} $line -> key value]} {
            dict set figures $key $value
        }
    }
    close $channel
    if {![dict exists $figures late_mean] || ![string is double -strict [dict get $figures late_mean]]} {
        error "clock balance: $mean_file holds no late_mean"
    }
    set tile_insertion [expr {[dict get $figures late_mean] + $adjust}]
    puts [format "clock balance: tile late mean flop arrival %.1f ps plus %.1f ps counted, from %s" \
        [dict get $figures late_mean] $adjust [file tail $mean_file]]
} else {
    puts [format "clock balance: no routed tile mean, the view's midpoint %.1f ps counted" $tile_insertion]
}

# Measure taps and flops after a trial global route
# The placement estimate does not see the tree's wide wires and puts the
# taps late, so the offset between the two estimates is carried over to the
# chain below, which only the placement estimate times. The wide rule goes
# on here and stays on the tree's nets for every later route.
set taps [get_pins u_tile_*/clk]
set flop_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flop_pins [get_pins [$inst getName]/CLK]
    }
}
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] tree_rule.tcl]
tree_rule_on
global_route
estimate_parasitics -global_routing
set routed_target [expr {[mean_arrival $taps] + $tile_insertion}]
set routed_arrival [mean_arrival $flop_pins]
puts [format "clock balance: routed taps %.1f ps, target %.1f ps, top flops %.1f ps" \
    [mean_arrival $taps] $routed_target $routed_arrival]
foreach net [$block getNets] {
    $net clearGuides
}
estimate_parasitics -placement
set arrival [mean_arrival $flop_pins]
set target [expr {$arrival + $routed_target - $routed_arrival}]
puts [format "clock balance: placement estimate of the top flops %.1f ps, target %.1f ps" $arrival $target]

# Chain buffers ahead of the spine branch until the flops reach the target
# The tree's own nets and cells are dont_touch, so the one link that changes
# is opened for the edit and closed again.
set delay_master [[ord::get_db] findMaster $::env(HTREE_DELAY_BUFFER)]
set spine [$block findInst htree_spine]
set spine_input [$spine findITerm A]
lassign [$spine getLocation] spine_x spine_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
set step 0.0
while {$arrival + $step / 2 < $target} {
    if {$count == 60} {
        error [format "clock balance: 60 delay buffers leave the top flops %.1f ps early" [expr {$target - $arrival}]]
    }
    set step_net [$spine_input getNet]
    unset_dont_touch [get_cells htree_spine]
    unset_dont_touch [get_nets [$step_net getName]]
    set buffer [odb::dbInst_create $block $delay_master htree_delay_$count]
    # Tie the supplies here: global_connect passes dont_touch cells by.
    foreach pin {VDD VSS} {
        [$buffer findITerm $pin] connect [$block findNet $pin]
    }
    set net [odb::dbNet_create $block htree_delay_${count}_net]
    $net setSigType CLOCK
    $spine_input disconnect
    [$buffer findITerm A] connect $step_net
    [$buffer findITerm Y] connect $net
    $spine_input connect $net
    $buffer setLocation $spine_x [expr {$spine_y + ($count + 1) * $row_height}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [list htree_spine htree_delay_$count]]
    set_dont_touch [get_nets [list [$step_net getName] htree_delay_${count}_net]]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $flop_pins]
    set step [expr {$arrival - $previous}]
    incr count
}
puts [format "clock balance: %d delay buffers, top flops at %.1f ps against %.1f ps" $count $arrival $target]
global_connect
detailed_placement

# Time against the built tree
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(DOG_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
