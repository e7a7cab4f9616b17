source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, nearly three times M5, which carries
# the tree's long wires, so insertion delay and hold were overstated before routing.
set_wire_rc -clock -layer M5
