# Everything between the west part and the leg crosses the 59 um below the inner corner, where tag copy 1
# closes M2 to M4 over 28 um of it and M6 is the only horizontal layer left. The global router's stock
# reserve of a quarter of each layer overflowed there on M6 and M4, while the detailed router had room to
# spare, so the reserve shrinks upwards from the cell layers. It is set here, not at the floorplan, so that
# the placer's routability model keeps the stock reserve.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
