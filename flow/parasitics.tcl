# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5. The platform's clock estimate is about 51 ohm/um,
# more than any layer the tree routes on.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, because the platform gives
# them none and power analysis stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
