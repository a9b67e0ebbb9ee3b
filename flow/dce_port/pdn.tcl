# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of dce_port with supply pins on M6
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps become the supply pins, which the top joins through M7 from
# its M8 and M9 mesh. Nothing of the grid is placed above M6.
define_pdn_grid -name port_grid -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid port_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid port_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, one pair every 20 rows and every 100 M5 tracks
add_pdn_stripe -grid port_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid port_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary

# Vias
add_pdn_connect -grid port_grid -layers {M1 M2}
add_pdn_connect -grid port_grid -layers {M2 M5}
add_pdn_connect -grid port_grid -layers {M5 M6}
