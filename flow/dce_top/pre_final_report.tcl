# -----------------------------------------------------------------------------
# pre_final_report.tcl
# Resistance of the top metals for the final report
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The extraction rules' figures are used.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L-shaped die keeps the area outside the L under obstructions that the
# database reserves for itself. The final report deletes every routing
# obstruction before writing the DEF, and stopped on the first of these
# (ODB-1111). They are skipped; all others are deleted as before.
rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
proc ::odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  ::odb::dbObstruction_destroy_any $obstruction
}
