# Global routing capacity

# The platform holds back a quarter of each layer's tracks. The only
# crowded places are the tap bands over the lane pins, where M2 and M4
# overflowed by a few tracks, while the router found free tracks on every
# such edge. A smaller reserve lets the global route show that.
set_global_routing_layer_adjustment M2-M7 0.05
