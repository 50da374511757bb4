# Servo lane routing settings

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Reserve global routing capacity
# M2 carries the cell pins and crowds the detailed router first. The buses need their
# M6 tracks across the middle band, so M6 keeps most of its capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Give the supply layers a resistance
# The platform leaves M8 and M9 without one, which stops power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Repair slew and load inside their limits
# Sign-off's own extraction read slews up to 4% above the flow's SPEF (333 ps against
# the 320 ps limit on one net), so the routed stages repair to 10% inside the limits.
set slew_margin 10
