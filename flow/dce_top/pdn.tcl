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

# M5 and M8 are wider and denser than the signal layers would need, for the
# SRAM columns: the cells between them were still 1.54% down with 0.12 um
# M5 straps, and M8 carried most of the drop at a 21.6 um pitch.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 0.800 -pitch 10.80 -offset 4.000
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

# The two SRAM columns draw about 80 mW in a strip 30 um wide. Fed by the
# core straps alone they dropped 3.2% (run top-route-2), so each SRAM gets
# straps of its own on M5 to M7 over its M4 supply pins. The halo reaches
# 2 um above and below, since at 1 um the core's M5 straps above the top
# SRAM were cut short of the core edge (PDN-0179).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {1.0 2.0 1.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.420 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.160 -pitch 2.70 -offset 0.500

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}

# =============================================================================
# Partitions
# =============================================================================

# Their M6 supply pins are joined by the M7 straps, which pass over them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {dce_port} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
