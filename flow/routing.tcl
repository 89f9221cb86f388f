# ROUTING LAYERS
# Signals stay on M2 to M7 and clocks on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# A third of M7's tracks is reserved for the other channels' buses over the block.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.34

# PARASITICS
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and above, at 19.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
