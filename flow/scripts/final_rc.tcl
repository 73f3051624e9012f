# M8 AND M9
# The platform gives the two top layers no resistance, which stops the final report's drop
# analysis at the top. These are the extraction rules' values, in the units of setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
