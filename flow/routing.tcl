# SIGNAL AND CLOCK LAYERS
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
