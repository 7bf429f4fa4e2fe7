# Routed tile ECO, part two: route the changed nets
#
# Reads 5_4_eco_repair.odb from eco_repair.tcl, routes the nets that lost
# their wires there, fills the rows again and writes 5_route.odb, which the
# flow's final stage reads. The run fails on any routing violation left or
# any net without a route.

source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_4_eco_repair.odb

# Route every signal net again from its global route
# With the untouched nets' wires kept, the router took up every net from its
# guide as well and read 2,066,565 violations at 60% of its first pass
# (36 GB), so every signal wire is taken off and the whole tile routed
# again. The untouched nets keep their global routes, so they route much as
# before.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco route: wires taken off $destroyed nets"

# The flow's own detailed routing settings
set drc_report $reports/5_5_eco_route_drc.rpt
proc count_violations {drc_report} {
    set violations 0
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        foreach line [split [read $file] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $file
    }
    return $violations
}

# Route, and route again while violations are left
# The ECO of commit 5c23d24 ended its route with one M2 spacing violation at
# an SRAM pin. Each further round takes the wires off the nets that the
# violations name, and routes them again among the routed rest.
proc violation_nets {drc_report} {
    set names {}
    if {[file exists $drc_report]} {
        set file [open $drc_report]
        foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
            if {![string match net:* $name] && $name ni $names} {
                lappend names $name
            }
        }
        close $file
    }
    return $names
}
set rounds 0
set violations 1
while {$violations > 0 && $rounds < 3} {
    if {$rounds > 0} {
        set names [violation_nets $drc_report]
        set taken 0
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        puts "eco route: round [expr {$rounds + 1}], wires taken off $taken of the [llength $names] nets that the violations name"
        if {$taken == 0} {
            break
        }
    }
    file delete -force $drc_report
    detailed_route -output_drc $drc_report \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr rounds
    set violations [count_violations $drc_report]
    puts "eco route: $violations routing violations after round $rounds"
}
puts "eco route: $violations routing violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_5_eco_antennas.log

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts "eco route: [$net getName] has no wires"
        incr unrouted
    }
}
puts "eco route: $unrouted nets without wires"

write_db $results/5_route.odb
if {$violations > 0 || $unrouted > 0} {
    puts "eco route: FAIL"
    exit 1
}
puts "eco route: done"
