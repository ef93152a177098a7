# -----------------------------------------------------------------------------
# layer_rc.tcl  Resistance of the M8 and M9 power layers
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021), so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
