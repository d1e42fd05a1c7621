source [file join [file dirname [info script]] constraints.tcl]

# LAYERS
# Signals stay on M2 to M6, clocks on M4 to M6. M7 belongs to the grid alone.
set_routing_layers -signal M2-M6 -clock M4-M6
