# Tile macro placement

source $::env(TILE_FLOORPLAN)
set block [ord::get_db_block]

# Find the banks by master and by the wrapper that serves them
# Bank index is 2 x row parity + column parity, as in the RTL's g_bank loop.
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram_256x* $master]} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d)\\?\]\.u_(accumulator|state)\.u_ram$} [$inst getName] -> bank kind]} {
        error "tile macros: [$inst getName] ($master) serves no known bank"
    }
    set expected [dict get {accumulator fakeram_256x128 state fakeram_256x64} $kind]
    if {$master ne $expected} {
        error "tile macros: [$inst getName] is a $master, expected $expected"
    }
    lassign [dict get $tile_plan(columns) $bank] x orient
    set y $tile_plan(${kind}_y)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "tile macros: bank $bank $kind at ($x, $y) $orient"
    incr placed
}
if {$placed != 8} {
    error "tile macros: found $placed SRAMs, expected 8"
}

# Keep cells out of the channels above and below the columns
# The blockages are soft, so repair buffers may still go there, and the
# channel tracks stay free for routes between regions W and E.
set dbu [$block getDbUnitsPerMicron]
foreach box $tile_plan(channel_blockages) {
    lassign [lmap value $box {expr {round($value * $dbu)}}] llx lly urx ury
    set blockage [odb::dbBlockage_create $block $llx $lly $urx $ury]
    $blockage setSoft
}
puts "tile macros: [llength $tile_plan(channel_blockages)] channel blockages"
