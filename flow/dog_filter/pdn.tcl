# Top power grid

source $::env(TOP_FLOORPLAN)
lassign $top_plan(strap) strap_width strap_spacing strap_pitch strap_offset

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.32

# Mesh over the whole die
# M9 lines up with the bump columns and M8 with the tile rows.
lassign $top_plan(m8) width spacing pitch offset
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $top_plan(m9) width spacing pitch offset
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Connections
# The M6 to M7 and M8 to M9 via arrays need a wider cut pitch than pdngen's
# default, which breaks the via spacing rules of the deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Their M5 straps are the block pins. A dense M6 band crosses them at
# mid-height, where the drop analysis draws each tile's current, and M7
# straps at half the spine's pitch carry it up to the M8 pair above the band.
# The halo stops the channels' M5 straps 1 um short of each tile, because a
# strap ending at the edge shorted the tile's M5 link pins there.
lassign $top_plan(tile_band) width spacing pitch offset pairs
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dog_tile -halo {1 1 1 1} \
    -starts_with POWER
add_pdn_stripe -grid tiles -layer M6 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $pairs
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.16
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# Keep M6 clear round each tile's clock pin
# The band runs across the pin, so the tree could not drop to it. These
# blockages only steer pdngen, and the post-grid hook removes them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_reach [expr {round(($pairs * $pitch / 2 + 0.5) * $dbu)}]
set side [expr {round(2.0 * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dog_tile"} {
        continue
    }
    set pin [[$inst findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    odb::dbObstruction_create $block $m6 [expr {$x - $side}] [expr {$y - $band_reach}] \
        [expr {$x + $side}] [expr {$y + $band_reach}]
}
