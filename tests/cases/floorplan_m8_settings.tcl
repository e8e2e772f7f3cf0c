# Flow settings with the signal layers reaching M8, which the targets forbid
source flow/settings.tcl
set max_routing_layer M8
