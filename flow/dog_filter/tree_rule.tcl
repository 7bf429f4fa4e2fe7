# Wide-wire rule of the top's H-tree
#
# htree.tcl makes the rule htree_wide (160 nm on M6 and M7). It goes on the
# tree's nets at the clock balance's trial route and stays on through global
# and detailed routing. The tree's row arms keep clear of the M6 straps
# (htree.tcl): with the column arm on a strap, the global router read 303
# tracks of demand against 22 at the root and stopped (GRT-0232). The
# procedure is global, since the flow sources its hooks inside a procedure.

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
