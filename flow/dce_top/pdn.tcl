# -----------------------------------------------------------------------------
# pdn.tcl
# Top power grid with the M8 and M9 mesh
# -----------------------------------------------------------------------------

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Standard cell grid and mesh
# =============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 0.800 -pitch 21.60 -offset 4.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays leave 34 nm between V6 cuts and 45 nm is the rule, and V8 needs 57 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Staging SRAMs
# =============================================================================

# Their M4 supply pins are joined by the grid's M5 straps, which pass over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# =============================================================================
# Partitions
# =============================================================================

# Their M6 supply pins are joined by the M7 straps, which pass over them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {dce_port} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
