# resistance of the supply layers
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# nets apart from instances
source $::env(HPXL_ROOT)/flow/common/net_names.tcl

# timing ECO swaps on the routed database
source $::env(HPXL_ROOT)/flow/common/eco_apply.tcl
