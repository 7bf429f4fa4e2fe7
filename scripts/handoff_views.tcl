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
foreach vt {LVT SLVT} {
    foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $stem $vt $corner]
    }
}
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
    source $constraints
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
write_timing_model -library_name $library $out
puts "handoff: wrote $out in [expr {[clock seconds] - $start}] s"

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
