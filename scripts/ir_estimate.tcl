# Top grid drop estimate

# Run in the top's flow environment. IR_DB names the database, IR_FEED is
# pins (the M9 block pins), pads (each bump's 16 um pad) or points (the
# sign-off feed points), and IR_OUT the folder for the voltage files.
set database $::env(IR_DB)
set feed $::env(IR_FEED)
set out $::env(IR_OUT)
set bumps_file $::env(IR_BUMPS)
set points_file $::env(IR_POINTS)
file mkdir $out
puts "ir estimate: $database, fed at $feed"

# Typical corner, as sign-off judges the drop
set supply 0.70
set tile_power 0.0765
read_db $database
foreach file $::env(TC_NLDM_LIB_FILES) {
    read_liberty $file
}
read_liberty $::env(TILE_TYPICAL_LIB)
read_sdc $::env(DOG_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance that sign-off takes
# The platform has none for them, and 0.01 kohm/um at the minimum width of
# 40 nm is 0.4 ohm a square.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
estimate_parasitics -placement

# Print the resistance that each layer and cut gets
set_debug_level PSM resistance 1

# Power the tiles as their own sign-off run did
set tiles [get_cells -filter "ref_name == dog_tile" *]
if {[llength $tiles] == 0} {
    error "ir estimate: no dog_tile instance in $database"
}
foreach tile $tiles {
    set_pdnsim_inst_power -inst [get_full_name $tile] -power $tile_power
}
report_power > $out/power.rpt
puts "ir estimate: [llength $tiles] tiles at [expr {$tile_power * 1e3}] mW, top cells below"
report_power

# Write one source file for each net
# PSM takes every M9 node inside a square as a source, so a pad is a 16 um
# square and a feed point a square of 0.1 um around it.
proc source_file {path net volts squares} {
    set handle [open $path w]
    foreach square $squares {
        lassign $square x y size
        puts $handle "$x,$y,$size,$volts"
    }
    close $handle
    return $path
}

proc csv_rows {path} {
    set handle [open $path]
    set rows {}
    set header {}
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        set fields [split $line ,]
        if {$header eq ""} {
            set header $fields
            continue
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $handle
    return $rows
}

foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}

# Solve each net and read the worst pins
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set options [list -net $net -voltage_file $out/$net.voltage.csv]
    set squares {}
    if {$feed eq "pads"} {
        foreach row [csv_rows $bumps_file] {
            if {[dict get $row net] eq $net} {
                lappend squares [list [dict get $row x] [dict get $row y] [dict get $row pad]]
            }
        }
    } elseif {$feed eq "points"} {
        foreach row [csv_rows $points_file] {
            if {[dict get $row net] eq $net} {
                lappend squares [list [dict get $row x] [dict get $row y] 0.1]
            }
        }
    } elseif {$feed ne "pins"} {
        error "ir estimate: unknown feed $feed"
    }
    if {$feed ne "pins"} {
        if {[llength $squares] == 0} {
            error "ir estimate: no $feed for $net"
        }
        lappend options -vsrc [source_file $out/$net.vsrc $net $volts $squares]
        puts "ir estimate: $net fed at [llength $squares] $feed"
    }
    analyze_power_grid {*}$options

    # Worst pin of each tile and of the top's cells
    set worst {}
    foreach row [csv_rows $out/$net.voltage.csv] {
        set instance [dict get $row Instance]
        set group [expr {[regexp {^u_tile_\d+_\d+$} $instance] ? $instance : "top cells"}]
        set drop [expr {abs($volts - [dict get $row Voltage])}]
        if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $drop [dict get $row {X location}] [dict get $row {Y location}]]
        }
    }
    foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] drop x y
        puts [format "ir estimate: %s %-10s worst %.2f mV (%.2f%%) at (%.1f, %.1f)" \
            $net $group [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $x $y]
    }
}
