# global route layers, set here so that placement keeps the stock figures
# the stock flat adjustment of 0.25 left M2 at 42% and M3 at 34% against M5 at 3%, and detailed
# routing then met 29,500 violations after its first pass, nearly all end-of-line and spacing on M2
# and M3; the lower layers are held back so that longer nets climb to M4 and above
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
