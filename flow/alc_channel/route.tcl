# Signal layers and global-route capacity
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Metal2 crowds first and slows detailed routing, so most of its capacity is reserved.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# Design repair after global routing keeps 20% of each pin's capacitance limit free for the
# antenna diodes that come after it
set ::env(CAP_MARGIN) 20

# Setup repair after global routing keeps the margin of the clock tree stage (clock.tcl)
set ::env(SETUP_SLACK_MARGIN) 0.1
