# Hand-off views of one level

proc fail {message} {
    puts "handoff: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# Pick the step and level
set step [setting HANDOFF_STEP]
if {$step ni {abstract liberty sdc}} {
    fail "HANDOFF_STEP must be abstract, liberty or sdc, not '$step'"
}
set level [setting HANDOFF_LEVEL]
if {$level ni {dog_tile dog_filter}} {
    fail "HANDOFF_LEVEL must be dog_tile or dog_filter, not '$level'"
}
set database [setting HANDOFF_DB]
set out [setting HANDOFF_OUT]
if {![file isfile $database]} {
    fail "$database is missing"
}
set start [clock seconds]
puts "handoff: $step of $level from $database"

# Abstract
if {$step eq "abstract"} {
    read_db $database
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        fail "$database holds [$block getName], not $level"
    }
    write_abstract_lef -bloat_occupied_layers $out
    puts "handoff: wrote $out in [expr {[clock seconds] - $start}] s"

    # Read the abstract back beside the block
    read_lef -library $out
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$out holds no macro $level"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "abstract is [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, die is [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
    }

    # Compare every pin shape with the block's own
    # The LEF is written at 1 nm, so a shape may move by that much. Signal
    # pins lie on the die's edges, except the tile's clock, which the
    # floorplan puts inside for the top's tree to drop onto from M6.
    set tolerance [expr {$dbu / 1000}]
    set errors {}
    set sides {}
    set supply_layers {}
    set top_layer 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend errors "pin $name is missing"
            continue
        }
        if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
            lappend errors "pin $name is [$mterm getSigType] [$mterm getIoType], the block has [$bterm getSigType] [$bterm getIoType]"
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} {
            lappend errors "the block's pin $name has no shape"
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set top_layer [expr {max($top_layer, [$layer getRoutingLevel])}]
                set wanted [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set found 0
                foreach shape $shapes {
                    if {[lindex $shape 0] ne [lindex $wanted 0]} continue
                    set close 1
                    foreach a [lrange $shape 1 end] b [lrange $wanted 1 end] {
                        if {abs($a - $b) > $tolerance} {
                            set close 0
                        }
                    }
                    if {$close} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    lappend errors "pin $name has no [lindex $wanted 0] shape at [lrange $wanted 1 end]"
                }
                if {[$bterm getSigType] in {POWER GROUND}} {
                    dict incr supply_layers "$name [$layer getName]"
                    continue
                }
                if {[$box xMin] == [$die xMin]} {
                    set side west
                } elseif {[$box xMax] == [$die xMax]} {
                    set side east
                } elseif {[$box yMin] == [$die yMin]} {
                    set side south
                } elseif {[$box yMax] == [$die yMax]} {
                    set side north
                } elseif {$level eq "dog_tile" && $name eq "clk"} {
                    set side inside
                } else {
                    set side inside
                    lappend errors "signal pin $name lies inside the die"
                }
                dict incr sides "$side [$layer getName]"
            }
        }
    }
    dict for {key count} $sides {
        puts "handoff: signal pin shapes on the $key: $count"
    }
    dict for {key count} $supply_layers {
        puts "handoff: supply pin [lindex $key 0] has $count shapes on [lindex $key 1]"
    }

    # Check the supplies reach the level's top layer
    set supply_layer [dict get {dog_tile M5 dog_filter M9} $level]
    foreach net {VDD VSS} {
        if {![dict exists $supply_layers "$net $supply_layer"]} {
            lappend errors "supply pin $net has no shape on $supply_layer"
        }
    }

    # Check the obstructions cover every routing layer up to the top one
    foreach swire_net [$block getNets] {
        foreach swire [$swire_net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set top_layer [expr {max($top_layer, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
    set covered {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > 0} {
            dict set covered [$layer getName] 1
        }
    }
    set missing {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set routing_level [$layer getRoutingLevel]
        if {$routing_level > 0 && $routing_level <= $top_layer && ![dict exists $covered [$layer getName]]} {
            lappend missing [$layer getName]
        }
    }
    puts "handoff: obstructions on [join [lsort [dict keys $covered]] { }], routing up to level $top_layer"
    if {[llength $missing]} {
        lappend errors "no obstruction on [join $missing { }]"
    }

    if {[llength $errors]} {
        foreach error [lrange $errors 0 19] {
            puts "handoff: $error"
        }
        fail "[llength $errors] faults in $out"
    }
    puts "handoff: PASS $out, [llength [$master getMTerms]] pins"
    exit 0
}

# Read the kit libraries of the corner
# These are the flow's lists for its two Vt flavours. The SRAMs have only a
# typical view, which serves every corner under the tile's derate.
set corner [setting HANDOFF_CORNER]
if {$corner ni {SS TT FF}} {
    fail "HANDOFF_CORNER must be SS, TT or FF, not '$corner'"
}
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set libraries {}
set kit_libraries {}
foreach vt {LVT SLVT} {
    foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend kit_libraries $platform/lib/NLDM/asap7sc7p5t_[format $stem $vt $corner]
    }
}
set libraries $kit_libraries
if {$level eq "dog_tile"} {
    lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
} else {
    lappend libraries [setting HANDOFF_TILE_LIB]
}
suppress_message STA 1212
foreach library $libraries {
    if {![file isfile $library]} {
        fail "library $library is missing"
    }
    read_liberty $library
}

# Check the tile view is of this corner
set suffix [dict get {SS slow TT typical FF fast} $corner]
if {$level eq "dog_filter"} {
    set tile_cell [get_lib_cells -quiet */dog_tile]
    if {[llength $tile_cell] != 1} {
        fail "no single dog_tile cell in [setting HANDOFF_TILE_LIB]"
    }
    set tile_library [get_name [$tile_cell liberty_library]]
    if {$tile_library ne "dog_tile_$suffix"} {
        fail "the tile view is $tile_library, not dog_tile_$suffix"
    }
}
puts "handoff: read [llength $libraries] libraries at $corner"

# Load the routed level
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
}
set unmodelled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists checked($name)]} continue
    set checked($name) 1
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals && [get_lib_cells -quiet */$name] eq ""} {
        lappend unmodelled $name
    }
}
if {[llength $unmodelled]} {
    fail "[llength $unmodelled] masters have no Liberty cell at $corner, first [lindex $unmodelled 0]"
}

# Read the sign-off parasitics of the corner
set parasitics [setting HANDOFF_SPEF]
if {![file isfile $parasitics]} {
    fail "$parasitics is missing"
}
set channel [open $parasitics]
set divider ""
while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> spef_design
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
}
close $channel
if {![info exists spef_design] || $spef_design ne $level} {
    fail "$parasitics is not a SPEF of $level"
}
if {$divider eq ""} {
    fail "$parasitics has no *DIVIDER"
}
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /
puts "handoff: read $parasitics in [expr {[clock seconds] - $start}] s"

# Check every loaded driver has parasitics
# Drivers of unloaded nets, such as the tree's dummy loads and unread SRAM
# outputs, carry no parasitics and are skipped.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "cannot read report_parasitic_annotation"
}
set loaded {}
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
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            lappend loaded $name
            break
        }
    }
    $pins finish
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers lack parasitics in $parasitics, first [lindex $loaded 0]; it is not of $database"
}
puts "handoff: every loaded driver has parasitics ($count unloaded skipped)"

# Read the constraints
# Liberty views take the flow's reading, which leaves the clock driver
# ideal, because write_timing_model would count that driver into every arc.
# The mode files take sign-off's reading of each mode.
set constraints constraints/$level.sdc
set ::clock_tree_built 1
if {$step eq "liberty"} {
    unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)

    # Hold the input driving cells back
    # write_timing_model counts an input's driving cell into that input's
    # setup and hold arcs, and a parent puts its own driver in front of the
    # pin, so the driver was counted twice. Through the top's view at SS,
    # out_ready read 12.4 ps less setup slack than in flat timing and 13.0 ps
    # more hold slack. The cells are recorded here, and each input is driven
    # by its cell's transition instead (below).
    set input_drivers {}
    rename set_driving_cell constraints_set_driving_cell
    proc set_driving_cell {args} {
        lappend ::input_drivers $args
    }
    source $constraints
    rename set_driving_cell ""
    rename constraints_set_driving_cell set_driving_cell
    set reading flow
} else {
    set mode [setting HANDOFF_MODE]
    if {$mode ni {func shift}} {
        fail "HANDOFF_MODE must be func or shift, not '$mode'"
    }
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    source $constraints
    set reading "sign-off $mode"
}
set_propagated_clock [all_clocks]
puts "handoff: read $constraints, $reading reading"

# Write the mode's constraints
if {$step eq "sdc"} {
    write_sdc -no_timestamp $out
    puts "handoff: wrote $out in [expr {[clock seconds] - $start}] s"
    exit 0
}

# Check the clock has no driving cell
set library ${level}_$suffix
set written [setting HANDOFF_LOGS]/${library}_read.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set clock_driver [regexp -line {^set_driving_cell .*\[get_ports \{clk\}\]} [read $channel]]
close $channel
if {$clock_driver} {
    fail "the constraints in $written give clk a driving cell"
}
puts "handoff: constraints as read in $written, clk without a driving cell"

# Write the timing model
# The model would otherwise carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]

# Take the output loads off and read the parasitics again
# The writer sets the ports' loads aside while it works, but OpenSTA keeps
# the parasitics that it reduced with them when the constraints were timed
# (a later set_load does not change them; a new read_spef does). Every
# clock-to-output table then counted its load twice: the top's out_data[105]
# read 690.7 ps at 10 fF in the view's session with the load set aside,
# 663.1 ps once the parasitics were read again, and its table at 10 fF gave
# 716.8 ps against the 690.7 ps that the same path takes. Each table adds
# the load from its driver's own table.
set_load 0 [all_outputs]
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /
puts "handoff: output loads off, $parasitics read again"

# Read the input pins' capacitance from a first model
# A parent's driver sees the pin capacitance that the view gives.
proc pin_capacitances {path} {
    set channel [open $path]
    set found [dict create]
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $line -> value]} {
            dict set found $pin $value
            set pin ""
        }
    }
    close $channel
    return $found
}

write_timing_model -library_name $library $out
set capacitances [pin_capacitances $out]

# Drive each input with its driving cell's transition
# The transition is the one that the cell gives into the pin's capacitance,
# from an input transition of zero as set_driving_cell assumes. A separate
# sta session times one cell a pin, away from the block's parasitics.
set driven [dict create]
foreach entry $input_drivers {
    if {[llength $entry] != 5 || [lindex $entry 0] ne "-lib_cell" || [lindex $entry 2] ne "-pin"} {
        fail "cannot read the driving cell 'set_driving_cell $entry'"
    }
    set cell [lindex $entry 1]
    set inputs [lmap lib_pin [get_lib_pins */$cell/*] {
        if {[get_property $lib_pin direction] ne "input"} continue
        get_name $lib_pin
    }]
    if {[llength $inputs] != 1} {
        fail "the driving cell $cell has [llength $inputs] inputs, expected 1"
    }
    foreach port [lindex $entry 4] {
        set name [get_full_name $port]
        if {![dict exists $capacitances $name]} {
            fail "$out gives no capacitance for the driven input $name"
        }
        dict set driven $name [list $cell [lindex $inputs 0] [lindex $entry 3] [dict get $capacitances $name]]
    }
}
if {[dict size $driven] == 0} {
    fail "the constraints drive no input"
}
set probe [setting HANDOFF_LOGS]/${library}_drivers
set channel [open $probe.v w]
set loads {}
for {set index 0} {$index < [dict size $driven]} {incr index} {
    lappend loads load$index
}
puts $channel "module input_drivers (source, [join $loads {, }]);"
puts $channel " input source;"
set index 0
dict for {name entry} $driven {
    lassign $entry cell input output capacitance
    puts $channel " output load$index;"
    puts $channel " $cell driver$index (.${input}(source), .${output}(load$index));"
    incr index
}
puts $channel "endmodule"
close $channel
set channel [open $probe.tcl w]
foreach kit_library $kit_libraries {
    puts $channel [list read_liberty $kit_library]
}
puts $channel [list read_verilog $probe.v]
puts $channel "link_design input_drivers"
set index 0
dict for {name entry} $driven {
    lassign $entry cell input output capacitance
    puts $channel [list set_load $capacitance [list get_ports load$index]]
    puts $channel "puts \"transition $index \[get_property \[get_pins driver$index/$output\] slew_max_rise\] \[get_property \[get_pins driver$index/$output\] slew_max_fall\]\""
    incr index
}
close $channel
if {[catch {exec sta -no_splash -exit $probe.tcl 2>@1} timed]} {
    fail "the driver session $probe.tcl stopped: $timed"
}
set transitions [dict create]
foreach line [split $timed "\n"] {
    if {[regexp {^transition (\d+) ([0-9.eE+-]+) ([0-9.eE+-]+)$} $line -> index rise fall]} {
        dict set transitions $index [list $rise $fall]
    }
}
if {[dict size $transitions] != [dict size $driven]} {
    fail "the driver session $probe.tcl gave [dict size $transitions] transitions for [dict size $driven] inputs"
}
set index 0
set largest 0.0
dict for {name entry} $driven {
    lassign [dict get $transitions $index] rise fall
    set port [get_ports $name]
    set_input_transition -rise $rise $port
    set_input_transition -fall $fall $port
    set largest [expr {max($largest, $rise, $fall)}]
    incr index
}
puts [format "handoff: %d inputs driven by their cells' transitions, up to %.1f ps" [dict size $driven] $largest]

write_timing_model -library_name $library $out
puts "handoff: wrote $out in [expr {[clock seconds] - $start}] s"

# Derate the setup and hold arcs
# write_timing_model sets the constraints' timing derates aside while it
# writes, so the setup and hold arcs it gives each input leave out the
# on-chip variation that flat timing applies inside the block: about 5% of
# the clock and data delays behind the input. A parent derates a view's
# delay arcs (clock to output, input to output) as it derates any cell, but
# not its checks, so only the checks are written again here. The derates are
# back once the writer returns. Each input's margins are found from its
# worst path with the writer's formula, for setup the data delay less the
# clock delay plus the check, for hold the clock delay less the data delay
# plus the check, each input transition on its own, the data delay counted
# from the input's own arrival. Without the derates they must give the written values, which
# proves the reading; with them they replace those values.
proc input_margins {ports} {
    set margins [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach kind {max min} {
                set found {}
                foreach end [find_timing_paths -${rf}_from $port -path_delay $kind \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    if {![$end is_check] || [$end is_output_delay]} continue
                    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    set clock [$end target_clk_delay]
                    set check [$end margin]
                    set value [expr {1e12 * ($kind eq "max" ? $data - $clock + $check : $clock - $data + $check)}]
                    lappend found $value
                }
                if {[llength $found]} {
                    dict set margins $name [expr {$kind eq "max" ? "setup" : "hold"}] $rf \
                        [tcl::mathfunc::max {*}$found]
                }
            }
        }
    }
    return $margins
}

set check_start [clock seconds]
set clock_name [get_name [lindex [all_clocks] 0]]
if {[llength [all_clocks]] != 1} {
    fail "the constraints define [llength [all_clocks]] clocks, the view writer handles one"
}
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
    }
}
set derated [input_margins $data_inputs]
unset_timing_derate
set plain [input_margins $data_inputs]
puts "handoff: margins of [dict size $plain] inputs found in [expr {[clock seconds] - $check_start}] s"

# Read the written checks
set channel [open $out]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set type ""
set edge ""
set written [dict create]
set index 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set type ""
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\);\s*$} $line -> value] && $edge ne ""} {
        if {$type ni {setup_rising hold_rising} || $related ne $clock_name} {
            fail "$out has a $type check on $pin against $related, which this script cannot derate"
        }
        set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        if {[dict exists $written $pin $kind $edge]} {
            fail "$out has two $kind $edge checks on $pin"
        }
        dict set written $pin $kind $edge [list $value $index]
        set edge ""
    }
    incr index
}

# Compare, then write the derated values
set compared 0
set worst_plain 0.0
set largest {setup 0.0 hold 0.0}
set largest_pin {setup - hold -}
foreach pin [lsort -unique [concat [dict keys $written] [dict keys $plain]]] {
    foreach kind {setup hold} {
        foreach edge {rise fall} {
            set in_lib [dict exists $written $pin $kind $edge]
            set in_sta [dict exists $plain $pin $kind $edge]
            if {$in_lib != $in_sta} {
                fail "$pin has a $kind $edge check only in [expr {$in_lib ? {the written view} : {the recomputed margins}}]"
            }
            if {!$in_lib} continue
            lassign [dict get $written $pin $kind $edge] value line
            set recomputed [dict get $plain $pin $kind $edge]
            set worst_plain [expr {max($worst_plain, abs($recomputed - $value))}]
            if {abs($recomputed - $value) > 0.05} {
                fail "$pin $kind $edge reads [format %.3f $recomputed] ps without derates, the writer gave $value ps"
            }
            if {![dict exists $derated $pin $kind $edge]} {
                fail "$pin $kind $edge has no derated margin"
            }
            set new [dict get $derated $pin $kind $edge]
            if {$new - $value > [dict get $largest $kind]} {
                dict set largest $kind [expr {$new - $value}]
                dict set largest_pin $kind $pin
            }
            lset lines $line [regsub {values\("[^"]+"\)} [lindex $lines $line] [format {values("%.5f")} $new]]
            incr compared
        }
    }
}
if {$compared == 0} {
    fail "$out has no setup or hold check"
}
if {[dict get $largest setup] <= 0 || [dict get $largest hold] <= 0} {
    fail "the derates changed no check, largest changes [dict get $largest setup] and [dict get $largest hold] ps"
}
set channel [open $out w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts [format "handoff: %d checks agree with the writer's within %.3f ps without derates; derated, setup grows by up to %.1f ps (%s) and hold by up to %.1f ps (%s)" \
    $compared $worst_plain [dict get $largest setup] [dict get $largest_pin setup] [dict get $largest hold] [dict get $largest_pin hold]]

# Time the outputs again, one load at a time
# The tables that write_timing_model gives leave out the wire resistance
# between an output's driver and its load. At 10 fF, the top's out_data[4]
# reached its port at 662.1 ps where its table gave about 653 ps (SS,
# derates off), at a transition of 49.6 ps against 18. Each output's four
# tables are timed again here, with the parasitics read again at every load,
# since OpenSTA keeps the ones it reduced with the previous load. A parent
# indexes a table by the whole net's capacitance, the view's own pin
# capacitance included, so the port gets the index less that capacitance.
set channel [open $out]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set direction ""
set related ""
set type ""
set table ""
set tables [dict create]
set pin_capacitance [pin_capacitances $out]
set index 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set direction ""
        set type ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set type ""
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(template_\d+\)} $line -> table]} {
        if {$direction ne "output" || $type ne "rising_edge" || $related ne $clock_name} {
            fail "$out has a $table table on $pin ($direction, $type against $related), which this script cannot time"
        }
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> values]} {
        dict set tables $pin $table index [lmap value [split $values ,] {string trim $value}]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
        dict set tables $pin $table values [lmap value [split $values ,] {string trim $value}]
        dict set tables $pin $table line $index
        set table ""
    }
    incr index
}
if {[dict size $tables] == 0} {
    fail "$out has no clock-to-output table"
}
set steps 0
dict for {pin entry} $tables {
    if {[dict size $entry] != 4} {
        fail "$pin has [dict size $entry] of the four clock-to-output tables"
    }
    set indices [lsort -unique [lmap table [dict keys $entry] {dict get $entry $table index}]]
    if {[llength $indices] != 1} {
        fail "the tables of $pin have different loads"
    }
    set steps [expr {max($steps, [llength [lindex $indices 0]])}]
}

# Read the four table values of every output
proc output_values {tables} {
    set found [dict create]
    dict for {pin entry} $tables {
        set port_pin [sta::get_port_pin [get_ports $pin]]
        foreach table {cell_rise cell_fall rise_transition fall_transition} property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
            set value [get_property $port_pin $property]
            if {![string is double -strict $value]} {
                fail "cannot read $property of $pin: '$value'"
            }
            dict set found $pin $table $value
        }
    }
    return $found
}

set loads_start [clock seconds]

# Time every step with the parasitics read again
set largest 0.0
set largest_pin -
for {set step 0} {$step < $steps} {incr step} {
    dict for {pin entry} $tables {
        set total [lindex [dict get $entry cell_rise index] $step]
        set_load [expr {max(0.0, $total - [dict get $pin_capacitance $pin])}] [get_ports $pin]
    }
    sta::set_path_divider $divider
    read_spef $parasitics
    sta::set_path_divider /
    dict for {pin values} [output_values $tables] {
        dict for {table value} $values {
            set old [lindex [dict get $tables $pin $table values] $step]
            if {$table eq "cell_rise" && abs($value - $old) > abs($largest)} {
                set largest [expr {$value - $old}]
                set largest_pin "$pin at [lindex [dict get $tables $pin $table index] $step] fF"
            }
            dict set tables $pin $table values [lreplace [dict get $tables $pin $table values] $step $step $value]
        }
    }
}
dict for {pin entry} $tables {
    dict for {table fields} $entry {
        set line [dict get $fields line]
        set formatted [join [lmap value [dict get $fields values] {format %.5f $value}] ,]
        lset lines $line [regsub {values\("[^"]+"\)} [lindex $lines $line] "values(\"$formatted\")"]
    }
}
set channel [open $out w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts [format "handoff: %d outputs timed again at %d loads in %d s, clock to output changed by up to %.1f ps (%s)" \
    [dict size $tables] $steps [expr {[clock seconds] - $loads_start}] $largest $largest_pin]

# Check the model names its library and every pin
# The supplies appear as plain pins beside the signals.
set channel [open $out]
set text [read $channel]
close $channel
if {![regexp "^library \\($library\\)" $text]} {
    fail "$out does not begin with library ($library)"
}
set pins [llength [$block getBTerms]]
set modelled [regexp -all -line {^\s*pin\s*\(} $text]
if {$modelled != $pins} {
    fail "$out models $modelled pins, the block has $pins"
}
puts "handoff: PASS $out, library $library, $modelled pins"
exit 0
