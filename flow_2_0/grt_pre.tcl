source [file join [file dirname [info script]] fastroute.tcl]

# Metal5 carries no pin access and, over the channels, no supply straps, so global routing keeps a
# tenth of it for detailed routing in place of the placer's 0.15. With 0.15 the route-19 layout ended
# one track over capacity in channel A, and with 0.1 none.
set_global_routing_layer_adjustment Metal5 0.1
