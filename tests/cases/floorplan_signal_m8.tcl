# Floorplan settings with signals on M8

source flow/settings.tcl
set max_routing_layer M8
