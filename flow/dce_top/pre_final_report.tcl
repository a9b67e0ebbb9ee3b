# -----------------------------------------------------------------------------
# pre_final_report.tcl
# Resistance of the top metals for the final report
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The extraction rules' figures are used.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
