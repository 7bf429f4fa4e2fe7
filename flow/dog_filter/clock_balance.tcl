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

# Take the routed tile's mean register arrival where the views have it
# Port budgets and flat timing count from the mean arrival, which lay about
# 40 ps after the midpoint of the view's earliest and latest flop.
set mean_file [file join [file dirname $tile_view] dog_tile_clock_mean.txt]
if {[file exists $mean_file]} {
    set channel [open $mean_file]
    set tile_insertion [lindex [lsearch -inline -not -glob [split [read $channel] "\n"] "#*"] 0]
    close $channel
    if {![string is double -strict $tile_insertion]} {
        error "clock balance: $mean_file holds no number"
    }
    puts [format "clock balance: tile mean register arrival %.1f ps counted, from %s" \
        $tile_insertion [file tail $mean_file]]
} else {
    puts [format "clock balance: no routed tile mean, the view's midpoint %.1f ps counted" $tile_insertion]
}

# Measure taps and flops after a trial global route
# The placement estimate does not see the tree's double-width wires and puts
# the taps about 70 ps late, so the offset between the two estimates is
# carried over to the chain below, which only the placement estimate times.
set taps [get_pins u_tile_*/clk]
set flop_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flop_pins [get_pins [$inst getName]/CLK]
    }
}
source [file join [file dirname [info script]] route_layers.tcl]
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
