# Clock tree completion

global sram_clock_pins
set block [ord::get_db_block]

# Find the tree net a number of buffers above a register's clock pin
# Returns NULL when a clock gate lies between the register and the root, or
# when the tree is not that deep.
proc ungated_ancestor {net levels} {
    set found NULL
    set level 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $found
        }
        set cell [[$driver getInst] getMaster]
        if {![string match BUF* [$cell getName]]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr level
        if {$level == $levels} {
            set found $net
        }
    }
    return $found
}

# Drive each SRAM clock from a buffer of its own, two levels above its
# nearest ungated registers
# The macro then sees its clock about one buffer ahead of the registers,
# which keeps its 55 ps hold padding small and gives the read path that time.
# The buffer sits at the clock pin, so no long unbuffered wire is added.
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set number 0
foreach entry $sram_clock_pins {
    lassign $entry pin original
    set sram [$pin getInst]
    lassign [$sram getLocation] sram_x sram_y
    set best NULL
    set best_distance inf
    foreach register $registers {
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set ancestor [ungated_ancestor [[$register findITerm CLK] getNet] 2]
        if {$ancestor ne "NULL"} {
            set best $ancestor
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "sram clocks: no ungated register tree near [$sram getName]"
    }

    # Place a buffer at the macro's clock pin and hang the pin on it
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$number"]
    set net [odb::dbNet_create $block "sram_clock_$number"]
    $net setSigType CLOCK
    set pin_box [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "sram clocks: [$sram getName] on [$best getName] through [$buffer getName]"
    incr number
}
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
