# Global-route layers and capacity of the top
# Over the slices the top has M6 alone for horizontal wires and M7 for vertical ones, and
# the wires across a slice (its neighbour's broadcast, merge, settings and link buses)
# crowd there. Those layers have no cell pins, so they keep more of their tracks than the
# lower layers, which the platform derates by a quarter for pin access.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Clock nets above the leaves route on M5 to M7, away from the pins and the SRAMs'
# obstructions on M1 to M4. The leaves keep the signal layers.
set_routing_layers -signal M2-M7 -clock M5-M7
