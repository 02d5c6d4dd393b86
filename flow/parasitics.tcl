# Wire values for estimates from the clock tree on

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, well above M5's 19, where the tree runs.
set_wire_rc -clock -layer M5
