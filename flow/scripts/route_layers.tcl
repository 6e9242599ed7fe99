# Signals use M2 to M7, and M8 and M9 carry only the power mesh. Clock nets
# that drive buffers and gates take M6 and M7, which have about 40% less
# resistance than M4 and M5. Nets into flops and SRAMs route as signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
