# Placed database check

# Run as: openroad -exit -no_splash flow/common/check_placed.tcl with
# CHECK_ODB set to the placed database. Any miss ends the run with an error.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Check legal placement of cells and macros
puts "check: placement legality"
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement: $message"
    incr failures
} else {
    puts "PASS placement: legal"
}

# Check each macro lies inside the core and overlaps no other macro
puts "check: macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "FAIL macro [$inst getName]: not placed"
        incr failures
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro [$inst getName]: outside the core"
        incr failures
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "FAIL macro [[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
            incr failures
        }
    }
}
puts "check: [llength $macros] macros inspected"
if {[llength $macros] == 0} {
    puts "FAIL macros: none found"
    incr failures
}

# Check every supply pin is on its net and each net holds together
puts "check: supplies"
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "FAIL supply: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            incr failures
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL grid $net: $message"
        incr failures
    } else {
        puts "PASS grid $net"
    }
}

if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}
puts "check: placed database passes"
