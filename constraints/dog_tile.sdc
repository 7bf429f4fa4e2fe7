# Tile constraints

# Pick the mode
# Sign-off sets SIGNOFF_MODE. The flow sets nothing and times func with
# scan_en free, so shift paths get hold repair at the functional period.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
set period [dict get {func 909 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable per mode
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan_en at its mode's value: 0 in func, 1 in shift.
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
} else {
    # Give the scan inputs ten functional cycles in the flow. They only
    # change at the 10 ns shift clock, and scan_en reaches every flop, so a
    # one-cycle check would build fast paths that are never used. Hold stays
    # on the launch edge. Sign-off times them in each mode by case analysis.
    # The scan outputs keep one cycle, because in func the last flop of each
    # chain is a functional register and sign-off times its path to scan_out
    # at the core clock.
    set scan_inputs [get_ports {scan_en scan_in[*]}]
    set_multicycle_path -setup 10 -from $scan_inputs
    set_multicycle_path -hold 9 -from $scan_inputs

    # Give the scan flops' SI pins the same ten cycles. SI is selected only
    # while scan_en is 1, which happens only in shift at 10 ns. Timed at
    # 909 ps, repair buffered the flops' QN outputs for chains that never
    # switch at that rate. Hold stays on the launch edge, so shift paths are
    # still padded. The pins exist only after the scan swap.
    set scan_data_pins [get_pins -quiet -hierarchical -filter "lib_pin_name == SI"]
    if {[llength $scan_data_pins] > 0} {
        set_multicycle_path -setup 10 -to $scan_data_pins
        set_multicycle_path -hold 9 -to $scan_data_pins
    }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The fakeram views are typical only, so their arcs carry 10%. Their setup
# and hold checks grow by 10% on both sides, so the 50 ps hold becomes 55.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# Port groups
set link_inputs [get_ports {north_rx_valid north_rx_data[*] north_tx_credit
    south_rx_valid south_rx_data[*] south_tx_credit
    cross_rx_valid cross_rx_data[*] cross_tx_credit}]
set top_inputs [get_ports {rst_n scan_en scan_in[*] tile_col tile_north tile_south
    cfg_decay[*] cfg_q[*] cfg_r[*] cfg_gate[*] cfg_p_init[*] ctl_predict
    meas_valid meas_data[*] post_credit}]
set link_outputs [get_ports {north_tx_valid north_tx_data[*] north_rx_credit
    south_tx_valid south_tx_data[*] south_rx_credit
    cross_tx_valid cross_tx_data[*] cross_rx_credit}]
set top_outputs [get_ports {scan_out[*] sts_ready sts_done meas_credit
    post_valid post_data[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $top_inputs $link_inputs]
set_load 10 [concat $top_outputs $link_outputs]

# Cross link outputs drive the spine crossing, about 90 um of wire.
set_load 20 [get_ports {cross_tx_valid cross_tx_data[*] cross_rx_credit}]

# Clock driver
# Sign-off drives clk from a buffer, but the flow leaves it ideal, because
# the timing views that the flow writes would count the driver into every arc.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Top-facing ports
set_input_delay {*}$outside -max 545 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 545 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Neighbor links
# A neighbor's launch can lead this tile's mean arrival by the variation of
# the uncommon tree and the tap mismatch, so link inputs take a hold budget
# of -25 ps and the tile pads them itself.
set_input_delay {*}$outside -max 545 $link_inputs
set_input_delay {*}$outside -min -25 $link_inputs
set_output_delay {*}$outside -max 545 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
