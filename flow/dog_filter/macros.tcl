# Top tile placement

source $::env(TOP_FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place every tile by its row and column
# Mirrored copies keep their pins on the routing tracks through place_macro.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dog_tile"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $top_plan(tiles) $name]} {
        error "top macros: $name has no place in the plan"
    }
    lassign [dict get $top_plan(tiles) $name] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "top macros: $name at ($x, $y) $orient"
    incr placed
}
if {$placed != [dict size $top_plan(tiles)]} {
    error "top macros: placed $placed tiles, the plan has [dict size $top_plan(tiles)]"
}

# Block the thermal sensor keep-out
# No cells and no M1 to M7 routing may enter it, because of sensor noise.
# M8 and M9 power may cross.
lassign [lmap value $top_plan(keep_out) {expr {round($value * $dbu)}}] llx lly urx ury

# Keep cells a margin away from the routing blockage
# Buffers that the repair placed against the blockage's west edge had their
# pins 0.1 um from its M2 obstruction, and the detailed router left M2
# spacing violations there after three rounds.
set margin [expr {round(1.08 * $dbu)}]
set place_llx [expr {$llx - $margin}]
set place_lly [expr {$lly - $margin}]
set place_urx [expr {$urx + $margin}]
set place_ury [expr {$ury + $margin}]
odb::dbBlockage_create $block $place_llx $place_lly $place_urx $place_ury

# Split the rows at the keep-out
# The tap inserter ignores placement blockages, so rows that cross the
# keep-out and its margin are cut into a west and an east part before taps
# go in.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $place_ury || [$box yMax] <= $place_lly} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_llx [$box xMin]
    set row_urx [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($place_llx - $row_llx) / $site_width}]
    set east_start [expr {$row_llx + (($place_urx - $row_llx + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_urx - $east_start) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_llx $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
}
set tech [[ord::get_db] getTech]
foreach level {1 2 3 4 5 6 7} {
    odb::dbObstruction_create $block [$tech findLayer M$level] $llx $lly $urx $ury
}
puts "top macros: keep-out at $top_plan(keep_out)"
