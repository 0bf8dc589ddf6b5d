# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity held back per layer. met1 holds the rails and most cell pins, so
# the global router leaves part of it to pin access. Reserves of 0.60 and 0.45
# on met1 and met2 did not route without overflow (run r09), and 0.45 and
# 0.30 overflowed while the west band was crowded (run r08).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
