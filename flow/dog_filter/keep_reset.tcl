# Per-tile reset copies

# Mark the reset pipeline's flops to keep. Synthesis would otherwise merge
# the per-tile copies into one flop, which then reaches every tile through a
# buffer tree instead of sitting beside its own tile.
setattr -set keep 1 dog_reset*/t:\$dff
