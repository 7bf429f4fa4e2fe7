# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5
# The platform's clock figure (51 ohm/um) is far above the 19 ohm/um of M5,
# where the trees are routed, and would overstate insertion delay.
set_wire_rc -clock -layer M5
