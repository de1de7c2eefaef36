# The flow's signal layers raised to M8, above the limit's top layer.
set signal_layers {M2 M8}
