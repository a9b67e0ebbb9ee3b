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

# Lane clock gates in SLVT of double drive, each ahead of a subtree (run
# clock-trial-1)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] ICGx2_ASAP7_75t_SL
  }
}

# Core clock gates cloned as leaf drivers
# A clone of eight drive drives up to 20 registers within 40 um: with 30,
# clock pin slew reached 68.4 ps at TT on the flit buffer's clones, with 20
# it read 42.5 ps (run port-tree-1, trials a and b, global route). Its
# clock pin is 5.9 fF, so the gates' macro tree takes clusters of 10 within
# 50 um, which keeps it to three levels over the 426 clones.
source [file join [file dirname [info script]] ../common/clone_clock_gates.tcl]
clone_clock_gates core_clk $::env(CLOCK_GATE_GROUP_SIZE) $::env(CLOCK_GATE_GROUP_SPAN) $::env(CLOCK_GATE_CELL)
set_cts_config -macro_clustering_size 10 -macro_clustering_max_diameter 50

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and M5 at about 20. The stock figure makes the tree deeper and its
# insertion longer, so clock wires are estimated as M5 from here on.
set_wire_rc -clock -layer M5

# Enable nets of the clones
# Each gate's enable net now reaches all its clones. In run port-tree-1,
# a tree without this repair left 188 endpoints failing setup at the
# flow's repair after the tree, and one with it 5 (groups of 30), so the
# design is repaired for slew, capacitance and fanout again before the tree.
estimate_parasitics -placement
repair_design
