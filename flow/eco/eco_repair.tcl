# Routed tile ECO, part one: edits and repair on extracted parasitics
#
# Reads the routed, filled database (5_3_fillcell.odb) and writes
# 5_4_eco_repair.odb, whose changed nets have global routes and no wires.
# eco_route.tcl routes them. Run in the tile's flow environment through the
# flow's 'run' target, with the corners of CORNERS loaded.
#
# What it mends, in order:
#   1. port registers whose clock arrives far from the mean of all register
#      clock pins (the port skew limit) move to a nearby leaf of their own
#      tree that arrives near the mean;
#   2. registers whose clock arrives far ahead of the mean move to a nearby
#      leaf of their own tree that arrives near the mean;
#   3. endpoints under the setup margin whose clock arrives well ahead of
#      the mean move to a nearby leaf of their own tree near the mean;
#   4. clock pins whose slew is over a margin under the limit move to the
#      nearest leaf of their own tree;
#   4b. wide nets with a slow driver on paths under the setup margin get
#      their loads split by location behind buffers;
#   5. input ports that meet logic without a buffer get one at the port;
#   6. setup, then hold, repair with margins.
# Unchanged cells stay where they are: only new and resized cells are
# legalised. Every net whose pins changed or moved loses its wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
set eco_hold_room $::env(ECO_HOLD_ROOM)
# Own margins under the sign-off limits (port skew 45.45 ps at SS, clock
# slew 60 ps at TT), read here at the slow corner, where both are larger.
# The slow corner here reads about 5% more than sign-off's, with the
# derates, so 40 ps here is about 38 ps there.
set port_skew_target 40.0
# A moved pin adds wire to its new leaf: keep it near the leaf's driver.
set leaf_reach 40.0
set clock_slew_target 55.0
# The tile's registers arrive from about 32 ps before the mean to about
# 55 ps after it; one ahead of that window moves (see step 2).
set early_margin 35.0
set early_delay_cell BUFx2_ASAP7_75t_L
# A setup endpoint this far ahead of the mean moves later (see step 3). On
# the tile of 6982b7e the misses at g_bank[3]'s slot_data flops read their
# clocks at 264 to 268 ps here, against a mean of 282.9 ps.
set skew_margin 12.0

read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(LAYER_PARASITICS_FILE)
remove_fillers
# As in the flow's own repair steps; it also readies the placer, without
# which the resizer's buffer insertion stops in it.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# Parasitics
# Extracted with the platform's rules and read for each corner, since one
# read_spef leaves the fast corner's hold a few ps off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_before.spef
}

# Constraints
# The flow's own mode: scan_en free, so that both the functional and the
# shift paths are timed for hold. Sign-off drives the clock port from a
# buffer, which the flow leaves out for the timing views: add it here.
# The SDC places the port delays at the mean register clock arrival, so it
# is read once the clock tree has parasitics.
set ::clock_tree_built 1
read_sdc $::env(DOG_SDC)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# Snapshot for the changed-net search
set before_master [dict create]
set before_location [dict create]
set before_status [dict create]
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_location [$inst getName] [$inst getLocation]
    dict set before_status [$inst getName] [$inst getPlacementStatus]
}
set before_pins [dict create]
foreach net [$block getNets] {
    dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

puts "eco: before edits"
report_worst_slack -max
report_worst_slack -min
report_tns

# Choice of split nets (step 4b)
# On the tile of 30c7024 the sign-off's worst setup paths ran through one
# buffer (place11637) that drove 44 loads spread over the bank in 135.9 ps,
# which the setup repair below did not take up. A gate on a path under
# split_slack whose own delay is over split_delay and whose net has more
# than split_fanout loads gets its loads split by location, into groups of
# at most split_group, each behind a buffer of its own at the group's centre.
# The nets are chosen here, before the clock edits: on the tile of 039edd6
# the step chose after them, when the slot data paths through place11637
# read over the margin once their captures had moved, and sign-off read
# them 1.1 to 1.5 ps short after the tile was routed again. The paths are
# taken up to split_slack, which leaves the reroute's change of about 10 ps.
set split_delay 60.0
set split_slack [expr {$eco_setup_margin + 15.0}]
set split_fanout 16
set split_group 12
set split_buffer BUFx4f_ASAP7_75t_L
set split_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $split_slack \
                      -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port]
            && [get_property $pin direction] eq "output"} {
            set delay [expr {$arrival - $previous}]
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && $delay > $split_delay
                && [llength [$net getITerms]] > $split_fanout + 1
                && [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
                dict set split_nets [$net getName] [list $pin $delay]
            }
        }
        set previous $arrival
    }
}

# Clock tree helpers
proc is_clock_buffer {master} {
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net at the top of a buffered tree: a port's net or a gate's output.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![is_clock_buffer [[$inst getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco: clock tree of [$net getName] deeper than 64 buffers"
}

# Late arrival and slew of every flop clock pin, read once. Clock gates and
# SRAMs are left out: the gates are no sinks of the tree, and the SRAM
# clocks are built early on purpose.
set ::pin_late [dict create]
set ::pin_slew [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match {*DFF*} $cell] && ![string match SDF* $cell]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        error "eco: [get_full_name $pin] has no clock arrival"
    }
    # Keyed by the database's names, which the timer escapes
    set key "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
    dict set ::pin_late $key $late
    dict set ::pin_slew $key [get_property $pin slew_max_rise]
}

proc pin_late {name} {
    if {![dict exists $::pin_late $name]} {
        error "eco: $name is no flop clock pin"
    }
    return [dict get $::pin_late $name]
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets: nets of a clock buffer that drive flop clock pins only
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    if {![is_clock_buffer [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[dict exists $::pin_late "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
            lappend sinks $iterm
        } else {
            set leaf 0
        }
    }
    if {$leaf && [llength $sinks] > 0} {
        dict set leaves [$net getName] [list $net $sinks]
    }
}
set total 0.0
dict for {pin late} $::pin_late {
    set total [expr {$total + $late}]
}
set mean [expr {$total / [dict size $::pin_late]}]
puts [format "eco: %d flop clock pins, mean late arrival %.1f ps, %d leaf nets" \
    [dict size $::pin_late] $mean [dict size $leaves]]

# Leaf arrival and root, for the candidates
set leaf_info [dict create]
dict for {name entry} $leaves {
    lassign $entry net sinks
    set total 0.0
    foreach iterm $sinks {
        set total [expr {$total + [pin_late "[[$iterm getInst] getName]/CLK"]}]
    }
    dict set leaf_info $name [list $net [expr {$total / [llength $sinks]}] \
        [llength $sinks] [clock_root $net] [iterm_location [net_driver $net]]]
}

# Move one clock pin to another leaf net of the same root
set moved_clock_pins 0
set moved_pins [dict create]
proc move_clock_pin {inst_name target_net} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm CLK]
    set old [$iterm getNet]
    lassign [iterm_location $iterm] x y
    lassign [iterm_location [net_driver $target_net]] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double([$block getDbUnitsPerMicron])}]
    $iterm disconnect
    $iterm connect $target_net
    puts [format "eco: %s/CLK moved from %s to %s, %.1f um from its driver" \
        [$inst getName] [$old getName] [$target_net getName] $distance]
    incr ::moved_clock_pins
    dict set ::moved_pins $inst_name 1
    # Count the new sink, so that later moves spread over the leaves
    set name [$target_net getName]
    if {[dict exists $::leaf_info $name]} {
        set info [dict get $::leaf_info $name]
        lset info 2 [expr {[lindex $info 2] + 1}]
        dict set ::leaf_info $name $info
    }
}

proc best_leaf {inst_name want_arrival window} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm CLK]
    set root [clock_root [$iterm getNet]]
    lassign [iterm_location $iterm] x y
    set best ""
    set reach [expr {$::leaf_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best_distance $reach
    dict for {name info} $::leaf_info {
        lassign $info net arrival count leaf_root location
        if {$leaf_root ne $root || $count >= 24 || $net eq [$iterm getNet]} {
            continue
        }
        if {$want_arrival ne "" && abs($arrival - $want_arrival) > $window} {
            continue
        }
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# 1. Port registers
# Registers that a port reaches through logic, or that reach a port,
# leaving out the scan, reset and clock ports.
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|scan_en|scan_in\[.*\]|rst_n)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_out\[.*\]$} [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_registers [dict create]
foreach path_end [find_timing_paths -from $data_inputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}
foreach path_end [find_timing_paths -to $data_outputs -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 100000] {
    set pin [get_property $path_end startpoint]
    if {![$pin is_top_level_port]} {
        dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
}
puts "eco: [dict size $port_registers] port registers"
dict for {name _} $port_registers {
    if {![dict exists $::pin_late $name/CLK]} {
        continue
    }
    set late [pin_late $name/CLK]
    if {abs($late - $mean) <= $port_skew_target} {
        continue
    }
    set target [best_leaf $name $mean 15.0]
    if {$target eq ""} {
        puts [format "eco: port register %s at %.1f ps (mean %.1f) has no leaf near the mean" $name $late $mean]
        continue
    }
    puts [format "eco: port register %s at %.1f ps, mean %.1f ps" $name $late $mean]
    move_clock_pin $name $target
}

# 2. Early registers
# Skew is judged flat over every flop of both levels, and the top's flops
# are balanced into the tiles' window, so a tile flop that the tree builder
# hung high in a gated tree widens the whole design's skew. Such a flop
# moves to a nearby leaf of its own tree that arrives near the mean.
# With no such leaf in reach, a delay buffer of its own goes ahead of its
# clock pin, on the same net, which brings it about one buffer later.
set delay_master [[ord::get_db] findMaster $early_delay_cell]
set early_buffers 0
dict for {pin late} $::pin_late {
    if {$late >= $mean - $early_margin} {
        continue
    }
    set name [file dirname $pin]
    set target [best_leaf $name $mean [expr {$early_margin - 5.0}]]
    if {$target ne ""} {
        puts [format "eco: early register %s at %.1f ps, mean %.1f ps" $name $late $mean]
        move_clock_pin $name $target
        continue
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set old [$iterm getNet]
    set buffer [odb::dbInst_create $block $delay_master eco_clock_delay_$early_buffers]
    set net [odb::dbNet_create $block eco_clock_delay_${early_buffers}_net]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::moved_pins $name 1
    puts [format "eco: early register %s at %.1f ps (mean %.1f) has no leaf near the mean, %s ahead of it on %s" \
        $name $late $mean [$buffer getName] [$old getName]]
    incr early_buffers
}
puts "eco: $early_buffers clock delay buffers"

# 3. Setup misses with an early capture clock
# The routed tile of commit 6982b7e missed setup by 8.1 ps in sign-off on
# g_bank[3].u_bank_unit.slot_data[46], launched from a u_cross_rx queue flop
# whose gated tree arrives late and captured on a clk_regs leaf about 30 ps
# ahead of the mean; the setup repair below could not mend it through its
# fanout of 138. An endpoint that misses setup here, before the repair,
# whose clock comes more than skew_margin ahead of the mean, moves to a
# nearby leaf of its own tree near the mean, so that the repair starts
# from a useful skew.
# The tile of 30c7024 then missed by 10.7 ps in sign-off at slot_data[6]
# and [30] of the same bank, captured on the same early leaf: both met
# here before the edits, and the full reroute after the ECO moved such
# paths by about 10 ps. Every endpoint under the setup margin now counts.
# Paths launched from it lose what the capture gains, and the repair and
# the hold chains below see both.
set skewed 0
foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    if {[$pin is_top_level_port]} {
        continue
    }
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $::pin_late $name/CLK] || [dict exists $::moved_pins $name]} {
        continue
    }
    set late [pin_late $name/CLK]
    if {$late >= $mean - $skew_margin} {
        continue
    }
    set target [best_leaf $name $mean 10.0]
    if {$target eq ""} {
        puts [format "eco: setup endpoint %s (%.1f ps) clocked at %.1f ps has no leaf near the mean" \
            $name [get_property $path_end slack] $late]
        continue
    }
    puts [format "eco: setup endpoint %s (%.1f ps) clocked at %.1f ps, mean %.1f ps" \
        $name [get_property $path_end slack] $late $mean]
    move_clock_pin $name $target
    incr skewed
}
puts "eco: $skewed setup endpoints moved to a later leaf"

# 4. Clock slew at register pins
dict for {pin slew} $::pin_slew {
    if {![string is double -strict $slew] || $slew <= $clock_slew_target} {
        continue
    }
    set name [file dirname $pin]
    if {[dict exists $::moved_pins $name]} {
        continue
    }
    set target [best_leaf $name "" 0]
    if {$target eq ""} {
        puts [format "eco: %s slew %.1f ps has no other leaf of its tree" $pin $slew]
        continue
    }
    puts [format "eco: %s slew %.1f ps" $pin $slew]
    move_clock_pin $name $target
}
puts "eco: $moved_clock_pins clock pins moved"

# Parasitics for the repair
# The clock pins above were moved on the database, outside the resizer,
# which would otherwise stop on their nets (EST-0104). Every net is now
# estimated from its global route, so that the repair estimates the nets
# that it changes, and the extracted parasitics are read again over the
# estimates. The moved pins' old and new leaf nets keep their extracted
# wires, which do not reach the moved pins yet: those few pins read their
# clock without the last wire until the routed sign-off.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_before.spef
}

# Ready the placer
# With parasitics estimated in this session, the resizer's buffer insertion
# stopped in the placer (a floating-point exception) until the placer had
# run once. It runs here with every cell locked, so nothing moves.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# 4b. Slow wide nets on near-critical paths
# The nets were chosen before the edits (see the choice of split nets).
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$xspan >= $yspan ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [split_groups [lrange $sorted $half end] $limit]]
}
set split_buffers 0
dict for {name entry} $split_nets {
    lassign $entry driver delay
    set net [$block findNet $name]
    set items {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        lassign [iterm_location [sta::sta_to_db_pin $load]] x y
        lappend items [list $load $x $y]
    }
    set groups [split_groups $items $split_group]
    puts [format "eco: %s drives %d loads in %.1f ps, split in %d groups" \
        $name [llength $items] $delay [llength $groups]]
    foreach group $groups {
        set x 0
        set y 0
        foreach item $group {
            set x [expr {$x + [lindex $item 1]}]
            set y [expr {$y + [lindex $item 2]}]
        }
        set count [llength $group]
        # At the group's centre, in microns; the name given is a base to
        # which the resizer appends a number.
        set dbu [$block getDbUnitsPerMicron]
        set buffer [insert_buffer -net [get_nets -of_objects $driver] \
            -load_pins [lmap item $group {lindex $item 0}] \
            -buffer_cell $split_buffer -buffer_name eco_split \
            -net_name eco_split_net \
            -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]]
        if {$buffer eq "" || $buffer eq "NULL"} {
            error "eco: no split buffer was inserted on $name"
        }
        incr split_buffers
    }
}
puts "eco: [dict size $split_nets] nets split with $split_buffers buffers"

# 5. Input ports without a buffer
# A buffer at the port, placed by the resizer.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
        continue
    }
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set tag [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name eco_port_buf_$tag -net_name eco_port_net_$tag
    puts "eco: port [$bterm getName] buffered"
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

# 6. Timing repair
puts "eco: after clock and port edits"
report_worst_slack -max
report_worst_slack -min
# Buffer removal and cloning are left out: on this database a removed
# buffer's merged net had no global route (GRT-0013), and its estimate read
# the slack 290 ps worse before the run stopped.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations 2000 \
    -skip_buffer_removal -skip_gate_cloning -verbose
puts "eco: after setup repair"
report_worst_slack -max
report_worst_slack -min

# Hold
# The resizer's hold repair does not serve here: nets that it splits keep
# their extracted parasitics in the timer, so its buffers showed no gain
# (831 buffers, worst hold unchanged at -45.1 ps, then all taken back).
source [file join [file dirname [info script]] hold_chains.tcl]
hold_chains::repair $eco_hold_margin $eco_hold_room eco_hold
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalise the new and resized cells only
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_master $name]} {
        continue
    }
    if {[dict get $before_master $name] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "eco: [llength $held] unchanged cells held for legalisation"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_master $name]
        || [dict get $before_master $name] ne [[$inst getMaster] getName]
        || [dict get $before_location $name] ne [$inst getLocation]} {
        dict set changed_insts $name 1
    }
}
set destroyed 0
set changed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} {
        continue
    }
    incr changed_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $changed_insts] new, resized or moved cells; $changed_nets changed nets, $destroyed wires destroyed"

global_route -end_incremental -allow_congestion
write_db $results/5_4_eco_repair.odb
puts "eco: repair done"
