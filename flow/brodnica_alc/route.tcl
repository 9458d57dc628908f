# Signal layers and global-route capacity
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 crowds first and slows detailed routing, so part of its capacity is reserved.
# The east channel's north end carries the deskew wires of every channel and the first
# partition's east pins, and it overflowed with 0.65 and 0.5 reserved on Metal2 and Metal3.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Design repair after global routing keeps 20% of each pin's capacitance limit free for the
# antenna diodes that come after it
set ::env(CAP_MARGIN) 20
