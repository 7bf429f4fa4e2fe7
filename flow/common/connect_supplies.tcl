# Supply connection after placement

# Connect the supply pins of cells that placement repair added
# The resizer's buffers arrive without supply nets, and the grid rules of the
# power grid script apply to them only after another global_connect.
global_connect
