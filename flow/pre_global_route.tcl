# LAYER ADJUSTMENTS
# The platform takes a quarter off every layer. M2 and M3 carry the pin
# access of the dense logic, so they keep more room for the detailed router.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# ESTIMATES
# The router's own hook makes the estimates on global routes agree with the
# extraction. With the platform's layer values alone, the clock wires to the
# AXI4 write response registers came out 8 ps later than extracted, relative
# to the mean, and hold repair bought buffers that extraction does not need.
if {[info exists ::env(ROUTE_ESTIMATES_TCL)]} {
    source $::env(ROUTE_ESTIMATES_TCL)
}
