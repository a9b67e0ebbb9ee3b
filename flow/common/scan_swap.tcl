# -----------------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops with their scan twins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb cannot swap masters whose pins differ, so each DFFHQN is rebuilt as an
# SDFH of the same drive, flavor and name. SI stays open until the chains
# are stitched after global placement. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and are left alone.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set name        [$inst getName]
  set clock_net   [[$inst findITerm CLK] getNet]
  set data_net    [[$inst findITerm D] getNet]
  set output_net  [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]

  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D]   connect $data_net
  [$flop findITerm SE]  connect $scan_enable
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap.tcl: no DFFHQN flop found to swap"
}
puts "scan_swap: $swapped flops replaced by SDFH"

# The exceptions held the destroyed flops and are left with empty lists,
# which write_sdc cannot write back. The constraints are cleared and the
# flow SDC is read again to name the new flops.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
