source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, nearly three times M5, which carries
# the tree's long wires.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the
# final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
