source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock wire estimate of 51 ohm/um fits no layer that the tree uses.
# Estimate clock wires as M5 (19 ohm/um), where the tree is routed.
set_wire_rc -clock -layer M5
