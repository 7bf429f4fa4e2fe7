# Scan flop swap

# Replace every DFFHQN by the SDFH of the same drive and Vt, keeping the
# instance name. The platform's scan replacement does not work on ASAP7.
# SI is tied to the D net until the chains are stitched after placement, so
# the flop behaves exactly as before in both modes.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "scan swap: SDFHx${drive}_ASAP7_75t_${vt} is not loaded"
    }

    # Note the connections
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Rebuild the flop as a scan flop
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SI] connect [dict get $nets D]
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Report what is left unscanned
# Clock gates need no scan flop, their SE pin is on scan_en already.
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match SDFH* $master_name] || [string match ICG* $master_name]} {
        continue
    }
    if {[$master isSequential]} {
        puts "scan swap: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "scan swap: $swapped flops replaced, $plain sequential cells left without scan"
if {$plain} {
    error "scan swap: full scan needs a scan twin for every flop"
}
