# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Capacity held back per layer. met1 is mostly rails and cell pins, so the
# global router uses less of it. Larger reserves on met1 and met2 (0.45 and
# 0.30) overflowed the west band (run r08).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
