# SRAM clocks off the tree

# Take the SRAM clock pins off the clock net before the tree is built. The
# tree builder would give them a macro tree of their own, which it balances
# far from the registers' tree. They are hung back on the register tree after.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "sram clocks: [llength $sram_clock_pins] clock pins taken off the tree"
