# Clock routing layers

# Keep every clock net on M6 and M7
# The signal layers come from the floorplan.
set_routing_layers -clock M6-M7

# Route the tree at its wide rule
source [file join [file dirname [info script]] tree_rule.tcl]
puts "route layers: wide rule on [tree_rule_on] tree nets"
