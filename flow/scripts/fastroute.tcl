# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity
# Metal2 carries most pin access, so it is derated most to keep detailed
# routing out of its crowded areas.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal2"} {
  set_global_routing_layer_adjustment TopMetal1 0.15
  set_global_routing_layer_adjustment TopMetal2 0.15
}

# Metal5 capacitance for the estimates after global routing
# The platform's setRC.tcl gives Metal5 0.086 fF/um. A least-squares fit of
# the extracted capacitance (OpenRCX with the platform's rules) over the
# routed lengths of each layer of 10,844 nets of rar_part (run
# rar_part-eco-1) gave 0.171, 0.170, 0.185 and 0.164 fF/um on Metal2 to
# Metal5: the platform's values hold on Metal2 to Metal4, while long nets,
# which global routing puts on Metal5, were read at half their load.
set_layer_rc -layer Metal5 -capacitance 1.64E-04
