# Routing layers and global-route capacity

# Signals stay on M1 to M7, and M8 and M9 carry the supply straps only. M1 is left to the cells' own pins.
# The clock tree's upper nets run on M4 to M7, whose resistance its estimate assumes, and stay off the
# crowded pin layers. Nets into register and macro clock pins take the signal layers.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global-route capacity held back for the detailed router, against the platform's quarter on every layer.
# M2 and M3 hold the cells' pin access and the landing pads of the rail stacks, so M2 keeps the most back.
# M6 is the only horizontal layer over the macros, where about 800 nets of the lanes and the crossbar cross
# the east split macro alone, and it carries no cell pins, so the global router may fill all of it. With
# M2 at a half, M3 at 0.3 and M6 at 0.15, the last overflows lay over that macro and under the M9 straps,
# and the vertical ones over the macro, where only M5 and M7 pass. The detailed router has closed every
# route since in under ten rounds with no signal violation, so the capacity held back is what it needs.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
