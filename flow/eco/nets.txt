# Nets whose wires the last ECO stage lays again (flow/scripts/eco_nets.tcl).
#
# The sign-off routing check of runs/10 found one M4 corner spacing between these two nets at
# (97.497, 38.388) um, which the router had not reported.
net10575
net13226
