# -----------------------------------------------------------------------------
# pre_cts.tcl
# Clock entry cells and SRAM clock pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Clock entry muxes
# Synthesis maps each entry mux to a weak RVT gate, which is swapped for the
# LVT gate of double drive, as in the partition.
foreach port {core_clk hclk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regsub {x\d+_ASAP7_75t_\w+$} $master {x2_ASAP7_75t_L} faster] && $faster ne $master} {
      replace_cell [$inst getName] $faster
    }
  }
}

# Clock gates in LVT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] ICGx1_ASAP7_75t_L
  }
}

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them far
# from the registers that write them. The 64 pins are taken off the clock
# net here and hung on the register tree after it is built.
set sram_clock_file [open $::env(RESULTS_DIR)/4_sram_clock_pins.txt w]
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts.tcl: [$inst getName]/$pin has no clock net"
    }
    puts $sram_clock_file [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
close $sram_clock_file

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 at about 20.
set_wire_rc -clock -layer M5
