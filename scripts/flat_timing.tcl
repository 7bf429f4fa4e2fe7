# Flat timing of both levels

if {![info exists ::metrics_name]} {
    set ::metrics_name flat_timing
}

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

# Pick corner, mode and level
set corner [setting FLAT_CORNER ""]
if {$corner ni {SS FF}} {
    fail "FLAT_CORNER must be SS or FF, not '$corner'"
}
set mode [setting FLAT_MODE func]
set level [setting FLAT_LEVEL top]
if {$level ni {top tile}} {
    fail "FLAT_LEVEL must be top or tile, not '$level'"
}
set development [expr {[setting FLAT_DEVELOPMENT 0] eq "1"}]
set out [setting FLAT_OUT build/metrics]
file mkdir $out

# Find the netlists and parasitics
# Sign-off writes each level's final netlist and extracted SPEF under its
# run folder. The development switch names other files instead, such as an
# earlier stage with estimated parasitics, and never gives a pass.
set tile_run [setting FLAT_TILE_RUN build/signoff/dog_tile]
set top_run [setting FLAT_TOP_RUN build/signoff/dog_filter]
if {$development} {
    set tile_netlist [setting FLAT_TILE_NETLIST ""]
    set tile_spef [setting FLAT_TILE_SPEF ""]
    set top_netlist [setting FLAT_TOP_NETLIST ""]
    set top_spef [setting FLAT_TOP_SPEF ""]
    puts "$::metrics_name: DEVELOPMENT RUN, the figures below are no sign-off result"
} else {
    set tile_netlist $tile_run/layout/final.v
    set tile_spef $tile_run/parasitics/$corner.spef
    set top_netlist $top_run/layout/final.v
    set top_spef $top_run/parasitics/$corner.spef
}
set inputs [list $tile_netlist $tile_spef]
if {$level eq "top"} {
    lappend inputs $top_netlist $top_spef
}
foreach path $inputs {
    if {$path eq "" || ![file isfile $path]} {
        fail "input '$path' is missing"
    }
    puts "$::metrics_name: input $path"
}

# Read the kit libraries of the corner
# These are the flow's WC and BC lists for its two Vt flavours. The SRAMs
# have only a typical view, which serves both corners under a derate.
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set libraries {}
foreach vt [setting FLAT_VTS "LVT SLVT"] {
    foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $stem $vt $corner]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
suppress_msg 1212
foreach library $libraries {
    if {![file isfile $library]} {
        fail "library $library is missing"
    }
    read_liberty $library
}
puts "$::metrics_name: read [llength $libraries] libraries at $corner"

# Link the netlists
set start [clock seconds]
read_verilog $tile_netlist
if {$level eq "top"} {
    read_verilog $top_netlist
    link_design dog_filter
} else {
    link_design dog_tile
}
puts "$::metrics_name: linked [get_name [sta::top_instance]] in [expr {[clock seconds] - $start}] s"

# Check every tile is a netlist, not a black box
set tiles {}
if {$level eq "top"} {
    foreach cell [get_cells u_tile_*] {
        set name [get_full_name $cell]
        if {[get_property $cell ref_name] ne "dog_tile"} {
            continue
        }
        if {[llength [get_cells -quiet $name/*]] == 0} {
            fail "$name has no cells, so dog_tile was not read as a netlist"
        }
        lappend tiles $name
    }
    set tiles [lsort $tiles]
    set expected_tiles [setting FLAT_TILES 6]
    if {[llength $tiles] != $expected_tiles} {
        fail "the top holds [llength $tiles] dog_tile instances, expected $expected_tiles"
    }
    puts "$::metrics_name: [llength $tiles] tiles: [join $tiles]"
}

# Read a SPEF header and its name map
# Returns the header lines to keep and leaves the channel at the first net.
proc spef_header {channel names_var} {
    upvar $names_var names
    set names {}
    set header {}
    set section ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            return [list $header $line]
        }
        if {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
            if {$section eq "PORTS"} {
                lappend header $line
            }
            continue
        }
        if {$section eq "NAME_MAP" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index $name
            continue
        }
        if {$section eq "PORTS" && [regexp {^(\S+)(.*)$} $line -> port rest]} {
            lappend header "[unmap $port $names]$rest"
            continue
        }
        if {[regexp {^\*(\w+)\s} $line -> key]} {
            set section ""
            lappend header $line
        }
    }
    return [list $header ""]
}

proc unmap {token names} {
    if {[regexp {^\*(\d+)(.*)$} $token -> index rest]} {
        if {![dict exists $names $index]} {
            fail "SPEF name *$index is not in its name map"
        }
        return "[dict get $names $index]$rest"
    }
    return $token
}

proc header_value {header key} {
    foreach line $header {
        if {[regexp "^\\*$key\\s+(.*\\S)" $line -> value]} {
            return $value
        }
    }
    fail "SPEF header has no *$key"
}

# Read one net, from its *D_NET line to *END, with names resolved
proc spef_net {channel first names} {
    lassign [split [regsub -all {\s+} [string trim $first] " "] " "] keyword net total
    set net [unmap $net $names]
    set conn {}
    set caps {}
    set resistors {}
    set section ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq "*END"} {
            return [list $net $total $conn $caps $resistors]
        }
        if {$line in {*CONN *CAP *RES}} {
            set section $line
            continue
        }
        if {$line eq ""} {
            continue
        }
        set fields [split [regsub -all {\s+} $line " "] " "]
        switch -- $section {
            *CONN {
                lset fields 1 [unmap [lindex $fields 1] $names]
                lappend conn $fields
            }
            *CAP {
                set nodes [lmap node [lrange $fields 1 end-1] {unmap $node $names}]
                lappend caps [list $nodes [lindex $fields end]]
            }
            *RES {
                set nodes [lmap node [lrange $fields 1 2] {unmap $node $names}]
                lappend resistors [list $nodes [lindex $fields 3]]
            }
            default {
                fail "SPEF line '$line' of net $net lies outside *CONN, *CAP and *RES"
            }
        }
    }
    fail "SPEF ends inside net $net"
}

# Collect the tile's port nets
# Each port net of the tile becomes part of a top net in the flat design,
# and the timer looks up the top net only, so these pieces are stitched
# into the top's nets below.
proc tile_port_nets {path header_var} {
    upvar $header_var header
    set channel [open $path]
    lassign [spef_header $channel names] header line
    set pieces {}
    while {$line ne "" || ![eof $channel]} {
        if {[string match {\*D_NET *} $line]} {
            set piece [spef_net $channel $line $names]
            set ports [lmap entry [lindex $piece 2] {
                if {[lindex $entry 0] ne "*P"} continue
                string map {\\ {}} [lindex $entry 1]
            }]
            if {[llength $ports] > 1} {
                fail "tile net [lindex $piece 0] joins the ports [join $ports], which stitching does not support"
            }
            if {[llength $ports] == 1} {
                dict set pieces [lindex $ports 0] $piece
            }
        }
        if {[gets $channel line] < 0} {
            break
        }
    }
    close $channel
    return $pieces
}

# Tell whether anything inside a tile connects to one of its ports
proc port_is_used {tile port} {
    set pin [get_pins -quiet $tile/$port]
    if {$pin eq ""} {
        fail "the top connects $tile/$port, which the tile netlist lacks"
    }
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
        return 0
    }
    set pins [[$term net] pin_iterator]
    set used [$pins has_next]
    $pins finish
    return $used
}

# Rename a node of a tile piece into the top net it joins
proc piece_node {node tile piece_net top_net offset ports divider delimiter} {
    set plain [string map {\\ {}} $node]
    if {$plain in $ports} {
        return "$tile$delimiter$node"
    }
    set prefix "[string map {\\ {}} $piece_net]$delimiter"
    if {[string first $prefix $plain] == 0 && [string is digit -strict [string range $plain [string length $prefix] end]]} {
        return "$top_net$delimiter[expr {[string range $plain [string length $prefix] end] + $offset}]"
    }
    return "$tile$divider$node"
}

# Write the top's SPEF with every tile port net stitched in
proc stitch_spef {top_path tile_path tiles out_path} {
    set pieces [tile_port_nets $tile_path tile_header]
    set channel [open $top_path]
    lassign [spef_header $channel names] header line
    foreach key {DIVIDER DELIMITER C_UNIT R_UNIT} {
        if {[header_value $header $key] ne [header_value $tile_header $key]} {
            fail "the top and tile SPEFs differ in *$key"
        }
    }
    set divider [header_value $header DIVIDER]
    set delimiter [header_value $header DELIMITER]
    set output [open $out_path w]
    puts $output [join $header "\n"]
    set stitched 0
    set missing {}
    while {$line ne "" || ![eof $channel]} {
        if {[string match {\*D_NET *} $line]} {
            lassign [spef_net $channel $line $names] net total conn caps resistors
            set offset 0
            foreach entry $conn {
                if {[lindex $entry 0] ne "*I"} continue
                set pin [string map {\\ {}} [lindex $entry 1]]
                set tile [lindex [split $pin $delimiter] 0]
                if {$tile ni $tiles} continue
                set port [string range $pin [string length $tile$delimiter] end]
                if {![dict exists $pieces $port]} {
                    if {[port_is_used $tile $port]} {
                        lappend missing $tile/$port
                    }
                    continue
                }
                lassign [dict get $pieces $port] piece_net piece_total piece_conn piece_caps piece_resistors
                incr offset 1000000
                set total [expr {$total + $piece_total}]
                set ports [list $port]
                foreach item $piece_conn {
                    if {[lindex $item 0] eq "*I"} {
                        lset item 1 "$tile$divider[lindex $item 1]"
                        lappend conn $item
                    }
                }
                foreach item $piece_caps {
                    lappend caps [list [lmap node [lindex $item 0] {
                        piece_node $node $tile $piece_net $net $offset $ports $divider $delimiter
                    }] [lindex $item 1]]
                }
                foreach item $piece_resistors {
                    lappend resistors [list [lmap node [lindex $item 0] {
                        piece_node $node $tile $piece_net $net $offset $ports $divider $delimiter
                    }] [lindex $item 1]]
                }
                incr stitched
            }
            puts $output "\n*D_NET $net $total\n*CONN"
            foreach entry $conn {
                puts $output [join $entry " "]
            }
            puts $output "*CAP"
            set index 0
            foreach item $caps {
                puts $output "[incr index] [join [lindex $item 0] " "] [lindex $item 1]"
            }
            puts $output "*RES"
            set index 0
            foreach item $resistors {
                puts $output "[incr index] [join [lindex $item 0] " "] [lindex $item 1]"
            }
            puts $output "*END"
        }
        if {[gets $channel line] < 0} {
            break
        }
    }
    close $channel
    close $output
    if {[llength $missing]} {
        fail "[llength $missing] tile pins on top nets have no port net in the tile SPEF, first [lindex $missing 0]"
    }
    return $stitched
}

# Read the parasitics, each tile instance from the tile's SPEF
proc read_parasitics {path divider args} {
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}

set start [clock seconds]
set channel [open $tile_spef]
set tile_header [lindex [spef_header $channel names] 0]
close $channel
set tile_divider [header_value $tile_header DIVIDER]
if {$level eq "top"} {
    set stitched_spef $out/${::metrics_name}_stitched_$corner.spef
    set count [stitch_spef $top_spef $tile_spef $tiles $stitched_spef]
    puts "$::metrics_name: stitched $count tile port nets into $stitched_spef in [expr {[clock seconds] - $start}] s"
    foreach tile $tiles {
        read_parasitics $tile_spef $tile_divider -path $tile
    }
    read_parasitics $stitched_spef $tile_divider
} else {
    read_parasitics $tile_spef $tile_divider
}
puts "$::metrics_name: read parasitics in [expr {[clock seconds] - $start}] s"

# Find the leaf drivers or loads joined to a pin across the hierarchy
proc connected_leaf_pins {pin role} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_$role]} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

# Check every loaded driver has parasitics
# Unannotated drivers are counted by instance, so a tile that missed its
# SPEF shows up by name. Drivers of unloaded nets, such as the tree's dummy
# loads and unread SRAM outputs, carry no parasitics and are skipped.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "cannot read report_parasitic_annotation:\n$annotation"
}
set unannotated {}
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
        fail "cannot find the unannotated driver $name"
    }
    if {[llength [connected_leaf_pins $pin load]] == 0} {
        continue
    }
    set owner [lindex [split $name /] 0]
    if {$owner ni $tiles} {
        set owner top
    }
    dict lappend unannotated $owner $name
}
dict for {owner names} $unannotated {
    puts "$::metrics_name: [llength $names] loaded drivers in $owner lack parasitics, first [lindex $names 0]"
}
if {[dict size $unannotated]} {
    fail "parasitics are missing"
}
puts "$::metrics_name: every loaded driver has parasitics"

# Apply the constraints of the mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
set constraints [expr {$level eq "top" ? "constraints/dog_filter.sdc" : "constraints/dog_tile.sdc"}]
source $constraints
set_propagated_clock [all_clocks]

# Derate the SRAMs inside the tiles
# The top's constraints see no SRAM, so the tile's derate of its
# typical-only macro views is applied here as the tile's own constraints do.
if {$level eq "top"} {
    set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
    set_timing_derate -early 1.10 -cell_check $srams
    set_timing_derate -late 1.10 -cell_check $srams
}
puts "$::metrics_name: constraints $constraints, mode $mode, corner $corner"

# Stop here for the clock report
if {[info exists ::flat_load_only] && $::flat_load_only} {
    return
}
if {$level ne "top"} {
    fail "flat timing needs FLAT_LEVEL top"
}

# Find the link inputs of each tile
# A tile input belongs to a link when its driver lies in another tile, at
# the end of any chain of the top's repeaters: the top cuts wires longer
# than 80 um, so the links across the spine pass through buffers.
proc link_source {pin tiles} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set drivers [connected_leaf_pins $pin driver]
        if {[llength $drivers] != 1} {
            return ""
        }
        set driver [lindex $drivers 0]
        set owner [lindex [split [get_full_name $driver] /] 0]
        if {$owner in $tiles} {
            return $owner
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return ""
}
set link_pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
        set source [link_source $pin $tiles]
        if {$source ne "" && $source ne $tile} {
            lappend link_pins $pin
        }
    }
}
if {[llength $link_pins] == 0} {
    fail "no tile input is driven from another tile"
}
puts "$::metrics_name: [llength $link_pins] tile inputs are driven from other tiles"

# Time every path through the links
proc tile_of {name tiles} {
    set owner [lindex [split $name /] 0]
    return [expr {$owner in $tiles ? $owner : "top"}]
}

set endpoints {}
set worst_link_paths ""
sta::set_report_path_format full_clock_expanded
foreach delay {max min} {
    set start [clock seconds]
    set ends [find_timing_paths -through $link_pins -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        set slack [get_property $end slack]
        dict set endpoints $endpoint start $startpoint
        dict set endpoints $endpoint $delay $slack
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst ne ""} {
        sta::redirect_string_begin
        sta::report_path_end $worst
        set path [sta::redirect_string_end]
        append worst_link_paths "Worst tile-to-tile path, $delay delay\n$path\n"
    }
    puts "$::metrics_name: [llength $ends] endpoints timed for $delay delay in [expr {[clock seconds] - $start}] s"
}

# Expect a link each way between vertical and horizontal neighbors
set expected {}
foreach tile $tiles {
    if {![regexp {^u_tile_(\d+)_(\d+)$} $tile -> row column]} {
        fail "tile name $tile is not u_tile_R_C"
    }
    foreach {other kind} [list u_tile_[expr {$row + 1}]_$column north u_tile_[expr {$row - 1}]_$column south \
                              u_tile_${row}_[expr {1 - $column}] cross] {
        if {$other in $tiles} {
            dict set expected "$tile $other" $kind
        }
    }
}

# Summarize each link and write every endpoint
set table [open $out/flat_timing_${corner}_$mode.rpt w]
puts $table "# generated by scripts/flat_timing.tcl"
puts $table [format "%-12s %-12s %10s %10s  %s  <-  %s" launch capture setup_ps hold_ps endpoint startpoint]
set links {}
set failures 0
foreach endpoint [lsort [dict keys $endpoints]] {
    set entry [dict get $endpoints $endpoint]
    foreach delay {max min} {
        if {![dict exists $entry $delay]} {
            puts "$::metrics_name: FAIL $endpoint has no [expr {$delay eq "max" ? "setup" : "hold"}] check"
            incr failures
            dict set entry $delay NaN
        }
    }
    set launch [tile_of [dict get $entry start] $tiles]
    set capture [tile_of $endpoint $tiles]
    set setup [dict get $entry max]
    set hold [dict get $entry min]
    set shown [lmap value [list $setup $hold] {
        expr {[string is double -strict $value] ? [format %.1f $value] : $value}
    }]
    puts $table [format "%-12s %-12s %10s %10s  %s  <-  %s" $launch $capture {*}$shown $endpoint [dict get $entry start]]
    set key "$launch $capture"
    dict lappend links $key [list $setup $hold]
}
close $table

puts [format "%-12s %-12s %-6s %9s %10s %10s" launch capture link endpoints setup_ps hold_ps]
set worst_link_setup inf
set worst_link_hold inf
foreach key [lsort [dict keys $links]] {
    lassign $key launch capture
    set setups [lmap pair [dict get $links $key] {lindex $pair 0}]
    set holds [lmap pair [dict get $links $key] {lindex $pair 1}]
    set setup [tcl::mathfunc::min {*}$setups]
    set hold [tcl::mathfunc::min {*}$holds]
    set kind [expr {[dict exists $expected $key] ? [dict get $expected $key] : "none"}]
    puts [format "%-12s %-12s %-6s %9d %10.1f %10.1f" $launch $capture $kind [llength $setups] $setup $hold]
    if {$kind eq "none"} {
        puts "$::metrics_name: FAIL $launch reaches $capture, which is no neighbor"
        incr failures
    }
    set worst_link_setup [expr {min($worst_link_setup, $setup)}]
    set worst_link_hold [expr {min($worst_link_hold, $hold)}]
}
dict for {key kind} $expected {
    if {![dict exists $links $key]} {
        puts "$::metrics_name: FAIL no timed path on the $kind link from [join $key { to }]"
        incr failures
    }
}

# Report the worst paths of the whole design
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
with_output_to_variable worst_paths {
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_checks -path_delay min -format full_clock_expanded -digits 1
}
set paths [open $out/flat_timing_${corner}_${mode}_paths.rpt w]
puts $paths "# generated by scripts/flat_timing.tcl"
puts $paths $worst_paths
puts $paths $worst_link_paths
close $paths

set run [expr {$development ? "development inputs" : "$tile_run and $top_run"}]
puts "$::metrics_name: $corner $mode, $run"
puts [format "$::metrics_name: tile-to-tile worst setup %.1f ps, worst hold %.1f ps" $worst_link_setup $worst_link_hold]
puts [format "$::metrics_name: whole design worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui $worst_setup] [sta::time_sta_ui $worst_hold]]
puts "$::metrics_name: endpoints in $out/flat_timing_${corner}_$mode.rpt, paths in $out/flat_timing_${corner}_${mode}_paths.rpt"

if {$worst_link_setup < 0 || $worst_link_hold < 0 || [sta::time_sta_ui $worst_setup] < 0 || [sta::time_sta_ui $worst_hold] < 0} {
    incr failures
}
if {$development} {
    puts "$::metrics_name: NO VERDICT, development inputs never pass ($failures misses)"
    exit 2
}
if {$failures} {
    puts "$::metrics_name: FAIL $corner $mode"
    exit 1
}
puts "$::metrics_name: PASS $corner $mode"
exit 0
