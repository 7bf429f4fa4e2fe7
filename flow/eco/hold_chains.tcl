# Hold repair by buffer chains

# Every endpoint under the hold margin gets a chain of buffers at its pin,
# as many as its slack asks for at a delay per buffer read low for the fast
# corner, and no more than its setup slack allows at a delay per buffer read
# high for the slow one. Sign-off on the routed result judges the outcome.
#
# Where the endpoint's setup slack leaves no room, the chain goes on the
# nearest input pin of the short path whose own setup slack does. A link
# input's register shares its D pin with the 96-bit load enable, whose long
# path sets the endpoint's setup slack, while the data input of its mux has
# room to spare.
namespace eval hold_chains {
    variable buffer BUFx2_ASAP7_75t_L
    variable step_fast 9.0
    variable step_slow 30.0
    variable chain_max 6
}

# Buffers that the setup slack through a pin leaves room for
proc hold_chains::room {pin setup_margin} {
    variable step_slow
    variable chain_max
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || abs($setup) > 1e6} {
        return $chain_max
    }
    return [expr {max(int(floor(($setup - $setup_margin) / $step_slow)), 0)}]
}

# Input pins of the short path, nearest the endpoint first
proc hold_chains::path_inputs {path_end} {
    set pins {}
    foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Insert the chains; returns the number of buffers
proc hold_chains::repair {hold_margin setup_margin prefix} {
    variable buffer
    variable step_fast
    variable chain_max

    # Collect the endpoints under the margin
    # The path ends die with the next timing update, so their pins are read
    # before any slack query.
    set ends {}
    set short {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        if {[$pin is_top_level_port]} {
            lappend short "[get_full_name $pin] (port)"
            continue
        }
        lappend ends [list $pin [get_property $path_end slack] [path_inputs $path_end]]
    }

    # Put a chain on each endpoint, or on an earlier pin of its short path
    set count_ends 0
    set moved_ends 0
    set count_buffers 0
    set buffered [dict create]
    set partial {}
    foreach entry $ends {
        lassign $entry pin slack path_inputs
        set want [expr {min(int(ceil(($hold_margin - $slack) / $step_fast)), $chain_max)}]
        set target $pin
        set count [expr {min($want, [room $pin $setup_margin])}]
        if {$count < $want} {
            foreach candidate $path_inputs {
                set fit [expr {min($want, [room $candidate $setup_margin])}]
                if {$fit > $count} {
                    set target $candidate
                    set count $fit
                }
                if {$count == $want} {
                    break
                }
            }
        }
        if {$count < 1} {
            lappend short [format "%s (hold %.1f ps, setup %s ps)" [get_full_name $pin] $slack \
                [get_property $pin slack_max]]
            continue
        }
        if {$count < $want} {
            lappend partial [format "%s (hold %.1f ps, setup %s ps, %d of %d buffers)" \
                [get_full_name $pin] $slack [get_property $pin slack_max] $count $want]
        }

        # Skip a pin that an earlier endpoint's chain already delays
        set target_name [get_full_name $target]
        if {[dict exists $buffered $target_name]} {
            continue
        }
        dict set buffered $target_name $count
        if {$target ne $pin} {
            incr moved_ends
        }
        incr count_ends
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -net [get_nets -of_objects $target] -load_pins [list $target] \
                -buffer_cell $buffer -buffer_name ${prefix}_$count_buffers \
                -net_name ${prefix}_net_$count_buffers
            incr count_buffers
        }
    }
    puts "hold chains: $count_buffers buffers at $count_ends endpoints, $moved_ends of them on an earlier pin"
    puts "hold chains: [llength $short] endpoints under the margin left without a buffer"
    foreach line $short {
        puts "hold chains:   $line"
    }
    puts "hold chains: [llength $partial] endpoints with a shorter chain than their slack asks for"
    foreach line $partial {
        puts "hold chains:   $line"
    }
    return $count_buffers
}
