# Routing capacity of the top, for global route and its congestion check

# Layer adjustments
# The lower layers lose more capacity, since pin access and the rails crowd them.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
