# Routed top ECO, repair on extracted parasitics
#
# Reads the routed, filled top (5_3_fillcell.odb) and writes
# 5_4_eco_repair.odb, whose changed nets have global routes and no wires.
# flow/eco/eco_route.tcl routes them. Runs in the top's flow environment
# through the flow's 'run' target, with the corners of CORNERS loaded. The
# H-tree's cells and nets are dont_touch, so the repair leaves them alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin $::env(ECO_HOLD_MARGIN)

read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
remove_fillers
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# Extract and read each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_before.spef
}

# Read the constraints on the built tree
# Sign-off drives the clock port from a buffer, which the flow's own SDC
# leaves out for the timing views: add it here.
set ::clock_tree_built 1
read_sdc $::env(DOG_SDC)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

# Note cells and pins before the edits
set before_master [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_location [$inst getName] [$inst getLocation]
}
set before_pins [dict create]
foreach net [$block getNets] {
    dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

puts "eco: before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns

# Estimate new nets, keep the extracted ones
# The resizer estimates the nets that it makes from their global routes,
# and the extracted parasitics are read again over the estimates.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_4_eco_before.spef
}

# Ready the placer with every cell locked
# The resizer's buffer insertion stopped in the placer (a floating-point
# exception) on the tile's ECO until the placer had run once.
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

# Repair slew, load and fanout
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
puts "eco: after design repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair setup
# Buffer removal and cloning are left out, as in the tile's ECO: a removed
# buffer's merged net had no global route there (GRT-0013).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations 2000 \
    -skip_buffer_removal -skip_gate_cloning -verbose
puts "eco: after setup repair"
report_worst_slack -max
report_worst_slack -min

# Repair hold by buffer chains
source flow/eco/hold_chains.tcl
hold_chains::repair $eco_hold_margin $eco_setup_margin eco_hold
puts "eco: after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize the new and resized cells only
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
puts "eco: [llength $held] unchanged cells held for legalization"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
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
puts "eco: [dict size $changed_insts] new, resized or moved cells; $changed_nets changed nets, $destroyed wires taken off"

global_route -end_incremental -allow_congestion
write_db $results/5_4_eco_repair.odb
puts "eco: repair done"
