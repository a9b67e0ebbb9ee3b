# -----------------------------------------------------------------------------
# pre_cts.tcl
# Clock entry cells and clock wire parasitics
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock entry muxes
# Synthesis maps each entry mux to a weak RVT gate, which adds about 70 ps
# and a slow edge at the root of every tree. It is swapped for the SLVT
# gate of double drive, which sits ahead of every register of its clock.
foreach port {lane_a_clk lane_b_clk core_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regsub {x\d+_ASAP7_75t_\w+$} $master {x2_ASAP7_75t_SL} faster] && $faster ne $master} {
      replace_cell [$inst getName] $faster
    }
  }
}

# Clock gates in SLVT of double drive, each ahead of a subtree (run
# clock-trial-1)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] ICGx2_ASAP7_75t_SL
  }
}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 20. The stock figure makes the tree deeper and its
# insertion longer, so clock wires are estimated as M5 from here on.
set_wire_rc -clock -layer M5
