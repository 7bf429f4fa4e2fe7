# Hand-off views against flat timing

set ::metrics_name view_check

proc fail {message} {
    puts "$::metrics_name: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the corner and the session
# Each corner takes three sessions: flat timing of both netlists, the top
# with the tiles as their Liberty views, and the top's own Liberty view.
# The last two compare their figures with the first one's.
set corner [setting VIEW_CORNER ""]
if {$corner ni {SS FF}} {
    fail "VIEW_CORNER must be SS or FF, not '$corner'"
}
set side [setting VIEW_SIDE ""]
if {$side ni {flat tiles top}} {
    fail "VIEW_SIDE must be flat, tiles or top, not '$side'"
}
set handoff [setting VIEW_HANDOFF build/handoff]
set check_out [setting VIEW_OUT build/handoff_check]
file mkdir $check_out
set suffix [dict get {SS slow FF fast} $corner]
set flat_table $check_out/flat_$corner.tsv
set session_start [clock seconds]
puts "$::metrics_name: $side session at $corner"

# Sort ports into groups
# Scan ports and the clock are left out. Sign-off holds scan_en by case
# analysis in each mode, which a Liberty view cannot see, and the views are
# written from the flow's reading, where the scan ports take ten cycles.
proc port_group {level port direction} {
    if {$direction ni {input output} || [regexp {^(clk|scan_en|scan_in|scan_out)(\[|$)} $port]} {
        return ""
    }
    if {$level eq "tile"} {
        set kind [expr {[regexp {^(north|south|cross)_} $port] ? "link" : "top"}]
        return ${kind}_$direction
    }
    if {[regexp {^(in_valid|in_ready|in_data\[)} $port]} {
        return ingress
    }
    if {[regexp {^(out_ready|out_valid|out_data\[)} $port]} {
        return output
    }
    if {$port eq "rst_n"} {
        return reset
    }
    fail "top port $port belongs to no group"
}

proc number {object property} {
    set value [get_property $object $property]
    if {[string is double -strict $value]} {
        return $value
    }
    if {$value in {INF -INF}} {
        return INF
    }
    fail "cannot read $property of [get_full_name $object]: '$value'"
}

proc worst {values} {
    set finite [lmap value $values {
        if {$value eq "INF"} continue
        set value
    }]
    if {[llength $finite] == 0} {
        return INF
    }
    return [tcl::mathfunc::min {*}$finite]
}

proc shown {value} {
    expr {$value eq "INF" ? "-" : [format %.1f $value]}
}

# Give the worst slack of the paths that find_timing_paths finds
# A pin's own slack property is not the worst path through it: in the flat
# design at FF, the tile pin u_tile_0_0/north_rx_data[35] read 119.6 ps of
# hold slack at its load while report_checks -through it gave 78.6 ps. Only
# path ends are read here, and slacks come in seconds.
proc path_slack {args} {
    set values {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        lappend values [expr {1e12 * [$end slack]}]
    }
    return [worst $values]
}

# Give the times at a top port that its Liberty arcs stand for
# An input gets the latest and earliest data arrival that setup and hold
# allow, from the worst path that starts at it; an output, which ends its
# paths, its latest and earliest arrival. Neither depends on the port's own
# input or output delay.
proc port_times {port pin direction} {
    set late {}
    set early {}
    set setups {}
    set holds {}
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set setup [path_slack -${edge}_from $port -path_delay max]
            set hold [path_slack -${edge}_from $port -path_delay min]
            lappend setups $setup
            lappend holds $hold
            if {$setup ne "INF"} {
                lappend late [expr {[number $pin arrival_max_$edge] + $setup}]
            }
            if {$hold ne "INF"} {
                lappend early [expr {[number $pin arrival_min_$edge] - $hold}]
            }
        } else {
            if {[number $pin slack_max_$edge] ne "INF"} {
                lappend late [number $pin arrival_max_$edge]
            }
            if {[number $pin slack_min_$edge] ne "INF"} {
                lappend early [number $pin arrival_min_$edge]
            }
        }
    }
    if {$direction eq "input"} {
        set late [worst $late]
        set early [expr {[llength $early] ? [tcl::mathfunc::max {*}$early] : "INF"}]
        set setup [worst $setups]
        set hold [worst $holds]
    } else {
        set late [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : "INF"}]
        set early [worst $early]
        set setup [number $pin slack_max]
        set hold [number $pin slack_min]
        # An output ends its paths, so its own slack is a path end's: check
        # once that path_slack reads the same figure in the same unit.
        if {![info exists ::units_checked] && $setup ne "INF"} {
            set from_paths [path_slack -to $port -path_delay max]
            if {$from_paths eq "INF" || abs($from_paths - $setup) > 0.01} {
                fail "[get_full_name $port] reads $setup ps of setup slack and [shown $from_paths] ps from its worst path"
            }
            set ::units_checked 1
        }
    }
    return [list $setup $hold $late $early]
}

# Read the top's ports into rows
proc top_rows {} {
    set rows {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set group [port_group top $name $direction]
        if {$group eq ""} continue
        set pin [sta::get_port_pin $port]
        lappend rows [list top - $group $name $direction {*}[port_times $port $pin $direction]]
    }
    return $rows
}

# Read the flat figures
proc flat_rows {path} {
    if {![file isfile $path]} {
        fail "$path is missing, so the flat session at this corner did not finish"
    }
    set channel [open $path]
    set rows {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 9} {
            fail "cannot read the line '$line' of $path"
        }
        lappend rows $fields
    }
    close $channel
    if {[llength $rows] == 0} {
        fail "$path holds no rows"
    }
    return $rows
}

# Read the kit libraries of the corner
# The flat session reads its own through the flat timing script.
proc read_kit {corner} {
    set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
    suppress_msg 1212
    foreach vt {LVT SLVT} {
        foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                      OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                      SIMPLE_%s_%s_nldm_211120.lib.gz} {
            set library $platform/lib/NLDM/asap7sc7p5t_[format $stem $vt $corner]
            if {![file isfile $library]} {
                fail "library $library is missing"
            }
            read_liberty $library
        }
    }
}

# Read a hand-off view and check it is of this corner
proc read_view {path cell library} {
    if {![file isfile $path]} {
        fail "$path is missing, run make handoff"
    }
    read_liberty $path
    set found [get_lib_cells -quiet */$cell]
    if {[llength $found] != 1} {
        fail "$path holds no cell $cell"
    }
    set name [get_name [$found liberty_library]]
    if {$name ne $library} {
        fail "$path is the library $name, not $library, so it belongs to another corner"
    }
    puts "$::metrics_name: read $path ($name)"
}

# Read parasitics and check every loaded driver has them
proc read_parasitics {path} {
    if {![file isfile $path]} {
        fail "$path is missing, run make handoff"
    }
    set channel [open $path]
    set divider ""
    while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
        regexp {^\*DIVIDER\s+(\S+)} $line -> divider
    }
    close $channel
    if {$divider eq ""} {
        fail "$path has no *DIVIDER"
    }
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        fail "cannot read report_parasitic_annotation"
    }
    set listing 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
            set listing 1
            continue
        }
        if {!$listing || ![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {$pin eq ""} {
            fail "cannot find the unannotated driver $name"
        }
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                fail "the loaded driver $name has no parasitics in $path"
            }
        }
        $pins finish
    }
    puts "$::metrics_name: read $path, every loaded driver annotated"
}

# Apply the top's sign-off constraints of func mode
proc read_top_constraints {} {
    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    set_operating_conditions -analysis_type on_chip_variation
    uplevel #0 source constraints/dog_filter.sdc
    set_propagated_clock [all_clocks]
    set reference [lindex $::outside end]
    puts "$::metrics_name: constraints/dog_filter.sdc in func, port delays from [expr {[llength $::outside] > 2 ? [get_full_name $reference] : "the clock source"}]"
}

# Flat session
if {$side eq "flat"} {
    set ::flat_load_only 1
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_LEVEL) top
    set ::env(FLAT_OUT) $check_out
    source [file join [file dirname [info script]] flat_timing.tcl]
    puts "$::metrics_name: port delays from [expr {[llength $outside] > 2 ? [get_full_name [lindex $outside end]] : "the clock source"}]"

    # Find the worst path through each group of tile ports
    # Each tile's ports fall into groups by side and direction, and each
    # group's worst setup and hold path through any of its pins is read with
    # find_timing_paths -through. A pin's own slack property is not used (see
    # path_slack).
    set timed [clock seconds]
    set rows {}
    foreach tile $tiles {
        set groups [dict create]
        foreach pin [get_pins $tile/*] {
            set port [string range [get_full_name $pin] [string length $tile/] end]
            set direction [get_property $pin direction]
            set group [port_group tile $port $direction]
            if {$group eq ""} continue
            dict lappend groups $group $pin
        }
        foreach group [lsort [dict keys $groups]] {
            set pins [dict get $groups $group]
            set direction [lindex [split $group _] end]
            lappend rows [list tile $tile $group * $direction \
                [path_slack -through $pins -path_delay max] [path_slack -through $pins -path_delay min] - -]
        }
    }
    set tile_rows [llength $rows]
    set rows [concat $rows [top_rows]]
    puts "$::metrics_name: $tile_rows tile port groups and [expr {[llength $rows] - $tile_rows}] top ports timed in [expr {[clock seconds] - $timed}] s"

    set channel [open $flat_table w]
    puts $channel "# level instance group port direction setup_ps hold_ps late_ps early_ps"
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    puts "$::metrics_name: flat figures in $flat_table, session took [expr {[clock seconds] - $session_start}] s"
    exit 0
}

set flat [flat_rows $flat_table]
read_kit $corner

# Tile views
# The top's own netlist and parasitics, with every tile as its Liberty view
if {$side eq "tiles"} {
    read_view $handoff/dog_tile/dog_tile_$suffix.lib dog_tile dog_tile_$suffix
    set netlist $handoff/dog_filter/dog_filter.v
    if {![file isfile $netlist]} {
        fail "$netlist is missing, run make handoff"
    }
    read_verilog $netlist
    link_design dog_filter
    set tiles [lsort [lmap cell [get_cells u_tile_*] {
        if {[get_property $cell ref_name] ne "dog_tile"} continue
        get_full_name $cell
    }]]
    if {[llength $tiles] != 6} {
        fail "the top holds [llength $tiles] dog_tile instances, expected 6"
    }
    read_parasitics $handoff/dog_filter/dog_filter_$corner.spef
    read_top_constraints

    # Compare the worst slack of each tile's port groups
    # An input of a view ends its paths at its checks, so its group is
    # timed with -to; an output with -through.
    set timed [clock seconds]
    set view_groups [dict create]
    foreach tile $tiles {
        foreach pin [get_pins $tile/*] {
            set port [string range [get_full_name $pin] [string length $tile/] end]
            set group [port_group tile $port [get_property $pin direction]]
            if {$group eq ""} continue
            dict lappend view_groups "$tile $group" $pin
        }
    }
    set report [open $check_out/tiles_$corner.rpt w]
    set header [format "%-12s %-12s %10s %10s %8s %10s %10s %8s" tile group flat_setup view_setup diff flat_hold view_hold diff]
    puts $header
    puts $report $header
    set largest {setup 0.0 hold 0.0}
    set largest_group {setup - hold -}
    set margin {setup INF hold INF}
    set compared 0
    set groups 0
    foreach row $flat {
        lassign $row level tile group port direction setup hold
        if {$level ne "tile"} continue
        if {![dict exists $view_groups "$tile $group"]} {
            fail "$tile has no $group pins in the tile view"
        }
        set pins [dict get $view_groups "$tile $group"]
        set through [expr {$direction eq "input" ? "-to" : "-through"}]
        set view_setup [path_slack $through $pins -path_delay max]
        set view_hold [path_slack $through $pins -path_delay min]
        incr groups
        set values {}
        foreach kind {setup hold} flat_value [list $setup $hold] view_value [list $view_setup $view_hold] {
            if {($flat_value eq "INF") != ($view_value eq "INF")} {
                fail "$tile $group has a $kind check in only one of flat ([shown $flat_value]) and view ([shown $view_value]) timing"
            }
            set difference INF
            if {$flat_value ne "INF"} {
                set difference [expr {$view_value - $flat_value}]
                dict set margin $kind [worst [list [dict get $margin $kind] $flat_value]]
                if {abs($difference) > abs([dict get $largest $kind])} {
                    dict set largest $kind $difference
                    dict set largest_group $kind "$tile $group"
                }
                incr compared
            }
            lappend values [shown $flat_value] [shown $view_value] [shown $difference]
        }
        set line [format "%-12s %-12s %10s %10s %8s %10s %10s %8s" $tile $group {*}$values]
        puts $line
        puts $report $line
    }
    close $report
    if {$groups != [dict size $view_groups]} {
        fail "flat timing has $groups tile port groups, the views [dict size $view_groups]"
    }
    if {$compared == 0} {
        fail "no tile port group has a timed path"
    }
    puts "$::metrics_name: $groups port groups compared in [expr {[clock seconds] - $timed}] s"
    foreach kind {setup hold} {
        puts [format "$::metrics_name: largest %s difference %.1f ps at %s" $kind [dict get $largest $kind] [dict get $largest_group $kind]]
    }

    # Judge the groups against the flat margin
    set verdict PASS
    foreach kind {setup hold} {
        set difference [dict get $largest $kind]
        set room [dict get $margin $kind]
        puts [format "$::metrics_name: tile views at %s, largest %s difference %.1f ps against a flat margin of %s ps" \
            $corner $kind $difference [shown $room]]
        if {$room eq "INF" || abs($difference) > $room} {
            set verdict FAIL
        }
    }
    set channel [open $check_out/tiles_$corner.result w]
    puts $channel [list $verdict [dict get $largest setup] [dict get $margin setup] [dict get $largest hold] [dict get $margin hold]]
    close $channel
    puts "$::metrics_name: tile views $verdict at $corner, session took [expr {[clock seconds] - $session_start}] s"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Top view
# The top's own Liberty view in a wrapper with the same ports, under the
# top's constraints as a parent would apply them
read_view $handoff/dog_filter/dog_filter_$suffix.lib dog_filter dog_filter_$suffix
set netlist $handoff/dog_filter/dog_filter.v
if {![file isfile $netlist]} {
    fail "$netlist is missing, run make handoff"
}
set channel [open $netlist]
set declarations {}
while {[gets $channel line] >= 0 && ![regexp {^\s*(wire|[A-Za-z]\w*_ASAP7_\w+)\s} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    }
}
close $channel
if {[llength $declarations] == 0} {
    fail "cannot read the ports of $netlist"
}
set wrapper $check_out/view_wrapper.v
set channel [open $wrapper w]
puts $channel "module view_wrapper ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
foreach entry $declarations {
    puts $channel " [string trim [join $entry { }]];"
}
puts $channel " dog_filter u_top ([join [lmap entry $declarations {format {.%s(%s)} [lindex $entry 2] [lindex $entry 2]}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design view_wrapper
if {[get_property [get_cells u_top] ref_name] ne "dog_filter"} {
    fail "the wrapper did not link the top's view"
}
puts "$::metrics_name: [llength $declarations] port declarations in $wrapper"
read_top_constraints

# Compare each port's arcs with flat timing
set view [dict create]
foreach row [top_rows] {
    dict set view [lindex $row 3] $row
}
set table [open $check_out/top_$corner.rpt w]
set header [format "%-10s %-14s %-6s %10s %10s %8s %10s %10s %8s" group port dir flat_late view_late diff flat_early view_early diff]
puts $table $header
set largest {setup 0.0 hold 0.0}
set where {setup - hold -}
set margin {setup INF hold INF}
set compared 0
foreach row $flat {
    lassign $row level instance group port direction setup hold late early
    if {$level ne "top"} continue
    if {![dict exists $view $port]} {
        fail "the top's view lacks the port $port"
    }
    lassign [lrange [dict get $view $port] 7 8] view_late view_early
    set line [list $group $port $direction]
    foreach kind {setup hold} flat_value [list $late $early] view_value [list $view_late $view_early] flat_slack [list $setup $hold] {
        if {($flat_value eq "INF") != ($view_value eq "INF")} {
            fail "$port has a $kind check in only one of flat ([shown $flat_value]) and view ([shown $view_value]) timing"
        }
        set difference INF
        if {$flat_value ne "INF"} {
            # Count a view as optimistic where it allows later inputs, or
            # where it shows later outputs for hold and earlier for setup.
            set sign [expr {($direction eq "input") == ($kind eq "setup") ? 1 : -1}]
            set difference [expr {$sign * ($view_value - $flat_value)}]
            dict set margin $kind [worst [list [dict get $margin $kind] $flat_slack]]
            if {abs($difference) > abs([dict get $largest $kind])} {
                dict set largest $kind $difference
                dict set where $kind $port
            }
            incr compared
        }
        lappend line [shown $flat_value] [shown $view_value] [shown $difference]
    }
    puts $table [format "%-10s %-14s %-6s %10s %10s %8s %10s %10s %8s" {*}$line]
}
close $table
if {$compared == 0} {
    fail "no top port has a timed path"
}
puts "$::metrics_name: $compared port checks compared, each port in $check_out/top_$corner.rpt"

set verdict PASS
foreach kind {setup hold} {
    set difference [dict get $largest $kind]
    set room [dict get $margin $kind]
    puts [format "$::metrics_name: top view at %s, largest %s difference %.1f ps (%s) against a flat margin of %s ps" \
        $corner $kind $difference [dict get $where $kind] [shown $room]]
    if {$room eq "INF" || abs($difference) > $room} {
        set verdict FAIL
    }
}

# Summarize the corner
set tile_result $check_out/tiles_$corner.result
if {![file isfile $tile_result]} {
    fail "$tile_result is missing, so the tile views were not compared at $corner"
}
set channel [open $tile_result]
set tile_figures [read -nonewline $channel]
close $channel
if {[llength $tile_figures] != 5} {
    fail "cannot read $tile_result"
}
lassign $tile_figures tile_verdict tile_setup tile_setup_margin tile_hold tile_hold_margin
if {$tile_verdict ne "PASS"} {
    set verdict FAIL
}
puts [format "$::metrics_name: %s %s, tile views setup %.1f and hold %.1f ps against flat margins %s and %s ps, top view setup %.1f and hold %.1f ps against %s and %s ps" \
    $corner $verdict $tile_setup $tile_hold [shown $tile_setup_margin] [shown $tile_hold_margin] \
    [dict get $largest setup] [dict get $largest hold] [shown [dict get $margin setup]] [shown [dict get $margin hold]]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
