# Clock tap arrival report

# Run in the top's flow environment with one corner loaded, because with
# several corners in a session the arrivals mix them. TAP_DB names the
# database and TAP_CORNER the corner (WC or BC). The run fails when the tile
# taps spread by more than the limit at either derate.
set limit 10.0
set corner $::env(TAP_CORNER)
set database $::env(TAP_DB)
puts "tap report: $database at corner $corner"

# Load the design and one corner
read_db $database
foreach file $::env(${corner}_LIB_FILES) {
    read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(DOG_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Read the extracted parasitics of the routed top
# Without a SPEF, the estimate comes from the global route or placement.
set block [ord::get_db_block]
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
    puts "tap report: parasitics from $::env(TAP_SPEF)"
    read_spef $::env(TAP_SPEF)
} else {
    set guides 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] > 0} {
            set guides 1
            break
        }
    }
    if {$guides} {
        puts "tap report: parasitics from the global route"
        estimate_parasitics -global_routing
    } else {
        puts "tap report: parasitics from placement"
        estimate_parasitics -placement
    }
}

# Arrivals at the tile taps
set taps [lsort [lmap pin [get_pins u_tile_*/clk] {get_full_name $pin}]]
if {[llength $taps] == 0} {
    error "tap report: no tile clock pins found"
}
puts [format "%-16s %10s %10s %10s" tap late_ps early_ps slew_ps]
set late {}
set early {}
foreach tap $taps {
    set pin [get_pins $tap]
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]} {
        error "tap report: $tap has no clock arrival"
    }
    lappend late $late_arrival
    lappend early $early_arrival
    puts [format "%-16s %10.1f %10.1f %10.1f" $tap $late_arrival $early_arrival [get_property $pin slew_max_rise]]
}

# Arrivals at the top's own flops
set flop_late {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flop_late [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
set flop_late [lsort -real $flop_late]
set total 0.0
foreach value $flop_late {
    set total [expr {$total + $value}]
}
puts [format "tap report: %d top flops, late arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $flop_late] [lindex $flop_late 0] [lindex $flop_late end] [expr {$total / [llength $flop_late]}]]

# Report the tree's routed wires by layer and width
# A path's width is its non-default rule's where the wire names one, else
# the layer's own.
proc wire_widths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set tech_layer [$decoder getLayer]
            set layer [$tech_layer getName]
            set width [$tech_layer getWidth]
            set previous {}
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths "$layer $width" $length
            }
            set previous $point
        } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}
set dbu [$block getDbUnitsPerMicron]
set routed_tree 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![string match htree_* [$net getName]]} {
        continue
    }
    set rule [$net getNonDefaultRule]
    set parts {}
    set lengths [wire_widths $net]
    foreach key [lsort [dict keys $lengths]] {
        set length [dict get $lengths $key]
        lassign $key layer width
        if {$length == 0} {
            continue
        }
        lappend parts [format "%s %.3f um wide %.1f um" $layer [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
        set routed_tree 1
    }
    puts [format "tap report: %-26s rule %-10s %s" [$net getName] \
        [expr {$rule eq "NULL" ? "none" : [$rule getName]}] [join $parts ", "]]
}
if {!$routed_tree} {
    puts "tap report: the tree has no detailed routes in this database"
}

# Judge the spread
set late [lsort -real $late]
set early [lsort -real $early]
set late_spread [expr {[lindex $late end] - [lindex $late 0]}]
set early_spread [expr {[lindex $early end] - [lindex $early 0]}]
puts [format "tap report: corner %s, spread %.2f ps late and %.2f ps early, limit %.1f ps" \
    $corner $late_spread $early_spread $limit]
if {$late_spread > $limit || $early_spread > $limit} {
    puts "tap report: FAIL"
    exit 1
}
puts "tap report: PASS"
