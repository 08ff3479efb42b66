# Metal2 and Metal3 carry most pin access, so they keep the most room back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The repair after global routing also sees recovery and removal, as the one
# after the tree does.
set ::sta_recovery_removal_checks_enabled 1
