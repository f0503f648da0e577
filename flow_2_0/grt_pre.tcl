source [file join [file dirname [info script]] .. flow fastroute.tcl]

# Metal5 carries no pin access and, over the channels, no supply straps, so global routing keeps a
# tenth of it for detailed routing in place of the placer's 0.15. With 0.15 the route-19 layout ended
# one track over capacity in channel A, and with 0.1 none.
set_global_routing_layer_adjustment Metal5 0.1

# Release 2.0's first global route left two Metal2 edges one track over in the strip west of port 1's
# bank 0, where the west pins, the front ends and gated clock branches meet; the layer averaged 24%.
# Global routing keeps 60% of Metal2 back in place of the placer's 65%.
set_global_routing_layer_adjustment Metal2 0.6

# A later release 2.0 global route left one Metal3 edge one track over (20 for 19) at the south-west
# corner of port 2's map, where horizontal wires to the map's bottom-edge pins meet the channel from
# bank 1; the layer averaged 28%.
# Global routing keeps 45% of Metal3 back in place of the placer's 50%.
set_global_routing_layer_adjustment Metal3 0.45

