# Wide-wire rule of the top's H-tree, on and off
#
# htree.tcl makes the rule htree_wide (160 nm on M6 and M7). The global
# router, given it, read 99 tracks of demand against 22 in the root buffer's
# cell and 300 against 16 at a column buffer and stopped (GRT-0232), though
# M6 and M7 were under 0.3% used. So the tree is globally routed without the
# rule, and the rule is put on for every parasitic estimate that times the
# tree (the estimate counts the rule's width: on the top of 30c7024's tile
# the taps read 263.4 ps without it and 178.3 ps with it) and, after the
# last global route, for the detailed router, which draws the wires wide
# inside the guides. The procedures are global, since the flow sources its
# hooks inside a procedure.

proc ::tree_rule_on {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule htree_wide]
    if {$rule eq "NULL"} {
        error "tree rule: htree_wide is not in the database"
    }
    set count 0
    foreach net [$block getNets] {
        if {[string match htree_* [$net getName]]} {
            $net setNonDefaultRule $rule
            incr count
        }
    }
    if {$count == 0} {
        error "tree rule: no H-tree net found"
    }
    return $count
}

proc ::tree_rule_off {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[string match htree_* [$net getName]]} {
            $net setNonDefaultRule NULL
        }
    }
}
