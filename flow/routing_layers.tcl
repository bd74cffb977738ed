# Routing layers and global-route capacity

# Signals stay on M1 to M7, and M8 and M9 carry the supply straps only. M1 is left to the cells' own pins.
set_routing_layers -signal M2-M7 -clock M2-M7

# M2 and M3 hold the cells' pin access and the landing pads of the rail stacks, so the global router
# may fill only half and two thirds of them. M6 is the only horizontal layer over the macro groups,
# which the crossbar has to cross, so it keeps the most.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.20
