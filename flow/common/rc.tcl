source $kit/setRC.tcl

# clock wires are estimated on the layer the tree is routed on, not at the kit's mean of 51 ohm/um
set_wire_rc -clock -layer $clock_layer
