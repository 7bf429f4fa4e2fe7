# Tile pin placement

source $::env(TILE_FLOORPLAN)
set block [ord::get_db_block]
lassign $tile_plan(die) die_llx die_lly die_urx die_ury

# Sort ports by base name, then bit
proc port_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [format "%s %06d" $base $bit]
    }
    return [format "%s %06d" $name 0]
}

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -command {apply {{a b} {string compare [port_key $a] [port_key $b]}}} $names]
}

proc m4_track {y} {
    return [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
}

# Place spine-side pins upward from a start height
proc place_east {names x start step} {
    set y [m4_track $start]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.6 0.024} -force_to_die_boundary
        set y [expr {$y + $step}]
    }
    return $y
}

# Gather the spine-side groups
set control [ports_matching $block {rst_n tile_* scan_* ctl_* sts_* cfg_*}]
set measurement [ports_matching $block {meas_*}]
set posterior [ports_matching $block {post_*}]
set cross_pairs {}
foreach suffix {valid credit} {
    lappend cross_pairs [list cross_tx_$suffix cross_rx_$suffix]
}
foreach name [ports_matching $block {cross_tx_data*}] {
    lappend cross_pairs [list $name [string map {cross_tx_ cross_rx_} $name]]
}

# Put the cross link at mid-height, tx and rx of each bit on adjacent M4 tracks
set step $tile_plan(east_pin_step)
set pair_step $tile_plan(cross_pair_step)
set cross_height [expr {[llength $cross_pairs] * $pair_step}]
set cross_start [m4_track [expr {($die_ury - $cross_height) / 2}]]
set cross_end [expr {$cross_start + $cross_height}]
if {$cross_start < $tile_plan(cross_clearance) || $cross_end > $die_ury - $tile_plan(cross_clearance)} {
    error "tile pins: the cross link does not keep clear of the edge ends"
}
set y $cross_start
foreach pair $cross_pairs {
    lassign $pair transmit receive
    place_pin -pin_name $transmit -layer M4 -location [list $die_urx $y] -pin_size {0.6 0.024} -force_to_die_boundary
    place_pin -pin_name $receive -layer M4 -location [list $die_urx [expr {$y + 0.048}]] -pin_size {0.6 0.024} -force_to_die_boundary
    set y [expr {$y + $pair_step}]
}

# Measurement and control below the cross link, posterior above it
set measurement_start [expr {$cross_start - $step * ([llength $measurement] + 2)}]
set control_start [expr {$measurement_start - $step * ([llength $control] + 2)}]
place_east $control $die_urx $control_start $step
place_east $measurement $die_urx $measurement_start $step
place_east $posterior $die_urx [expr {$cross_end + 2 * $step}] $step

# North and south links share slots, so each north pin faces its partner
set slot 0
foreach suffix {valid credit} {
    foreach {north south} [list north_tx_$suffix south_rx_$suffix north_rx_$suffix south_tx_$suffix] {
        set x [lindex $tile_plan(link_slots) $slot]
        place_pin -pin_name $north -layer M5 -location [list $x $die_ury] -pin_size {0.024 0.6} -force_to_die_boundary
        place_pin -pin_name $south -layer M5 -location [list $x $die_lly] -pin_size {0.024 0.6} -force_to_die_boundary
        incr slot
    }
}
foreach name [ports_matching $block {north_tx_data*}] {
    set bit [string map {north_tx_ {}} $name]
    foreach {north south} [list north_tx_$bit south_rx_$bit north_rx_$bit south_tx_$bit] {
        set x [lindex $tile_plan(link_slots) $slot]
        place_pin -pin_name $north -layer M5 -location [list $x $die_ury] -pin_size {0.024 0.6} -force_to_die_boundary
        place_pin -pin_name $south -layer M5 -location [list $x $die_lly] -pin_size {0.024 0.6} -force_to_die_boundary
        incr slot
    }
}

# Clock tap over region E
# The pin sits inside the outline, at mid-height and clear of the macros, so
# the top's tree drops onto it from M6 without a wire over an SRAM.
place_pin -pin_name clk -layer M5 -location $tile_plan(clock) -pin_size {0.024 1.0}

# Check that every port has a place
set missing 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "tile pins: [$bterm getName] is not placed"
        incr missing
    }
}
if {$missing} {
    error "tile pins: $missing ports are not placed"
}
puts "tile pins: [llength [$block getBTerms]] ports placed"
