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

# Partition clock pins
# The tree builder balances a partition against the registers by the clock
# tree path of its view, but it spread the eight pins over 100 ps. They are
# taken off here and driven by a branch of their own after the tree.
set partition_clock_file [open $::env(RESULTS_DIR)/4_partition_clock_pins.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if {[$iterm getNet] ne [[$block findBTerm core_clk] getNet]} {
    error "pre_cts.tcl: [$inst getName]/core_clk is not on the core_clk port"
  }
  puts $partition_clock_file [list [$inst getName] core_clk]
  $iterm disconnect
}
close $partition_clock_file

# Functional clocks only
# With scan_mode free, the builder also balances scan_clk through every
# clock mux and puts its delay buffers into the shared functional tree.
# post_cts.tcl lifts the case again.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 at about 20.
set_wire_rc -clock -layer M5
