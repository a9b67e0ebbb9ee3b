# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of dce_top with its eight partitions
# -----------------------------------------------------------------------------

set script_path  [file normalize [info script]]
set project_root [file dirname [file dirname $script_path]]

set core_skew_limit      100.0
set core_insertion_limit 600.0
set lane_skew_limit      80.0
set lane_insertion_limit 350.0

set ports      {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
set modes      {func shift}
set corners    {slow fast}
set clock_pins {core_clk lane_a_clk lane_b_clk scan_clk}

proc environment {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail_now {message} {
  puts "error: $message"
  puts "FAIL"
  exit 1
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# One machine-readable line of a session, read back by the parent
proc result {section args} {
  puts "RESULT [list $section {*}$args]"
}

# =============================================================================
# Export: netlist and parasitics of one level from its database (openroad)
# =============================================================================

proc export_level {} {
  set database [environment FLAT_DB]
  set netlist  [environment FLAT_NETLIST_OUT]
  set spef     [environment FLAT_SPEF_OUT]
  set platform_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7

  read_db $database
  foreach library [environment FLAT_LIBS] {
    read_liberty $library
  }

  # Cells without a Liberty view, such as taps and fillers, are physical only
  if {$netlist ne ""} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $netlist
  }

  if {$spef eq ""} {
    return
  }
  if {[environment FLAT_ESTIMATED 0]} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    return
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    fail_now "[file tail $database] has no detailed routing to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# =============================================================================
# Boundary parasitics
# =============================================================================

# A net that crosses a partition pin is split between the top's SPEF and the
# partition's. OpenSTA keeps one parasitic network per net and does not join
# the two at the pin, so the loads on the far side go unannotated. Each such
# net is written again here whole, as one network, and read after the others.

proc spef_resolve {name names} {
  set colon [string last : $name]
  if {$colon < 0} {
    set head $name
    set tail ""
  } else {
    set head [string range $name 0 [expr {$colon - 1}]]
    set tail [string range $name $colon end]
  }
  if {[dict exists $names $head]} {
    set head [dict get $names $head]
  }
  return $head$tail
}

# Header values, name map and D_NET records of one SPEF. Only the nets that
# the filter accepts are parsed in full.
proc spef_read {path filter} {
  set channel [open $path r]
  set text [read $channel]
  close $channel

  set header {}
  foreach key {DIVIDER DELIMITER BUS_DELIMITER C_UNIT R_UNIT} {
    if {![regexp -line "^\\*$key\\s+(.+?)\\s*\$" $text -> value]} {
      error "[file tail $path]: no *$key line"
    }
    dict set header $key $value
  }
  if {[dict get $header DIVIDER] ne "/" || [dict get $header DELIMITER] ne ":" || [dict get $header BUS_DELIMITER] ne "\[\]"} {
    error "[file tail $path]: divider, delimiter or bus delimiter differ from / : \[\]"
  }
  lassign [dict get $header C_UNIT] value unit
  set scale [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]
  dict set header cap_scale [expr {$value * $scale}]
  lassign [dict get $header R_UNIT] value unit
  set scale [dict get {OHM 0.001 KOHM 1.0} [string toupper $unit]]
  dict set header res_scale [expr {$value * $scale}]

  set names {}
  set start [string first "\n*NAME_MAP" $text]
  if {$start >= 0} {
    set stop [string first "\n*PORTS" $text $start]
    set first_net [string first "\n*D_NET" $text $start]
    if {$stop < 0 || ($first_net >= 0 && $first_net < $stop)} {
      set stop $first_net
    }
    foreach line [split [string range $text $start $stop] "\n"] {
      if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
        dict set names $key $name
      }
    }
  }

  set nets {}
  set total 0
  set position [string first "\n*D_NET " $text]
  while {$position >= 0} {
    set finish [string first "\n*END" $text $position]
    if {$finish < 0} {
      error "[file tail $path]: D_NET without *END"
    }
    incr total
    set chunk [string range $text $position+1 $finish]
    set position [string first "\n*D_NET " $text $finish]
    if {![{*}$filter $chunk $names]} {
      continue
    }
    lappend nets [spef_net $chunk $names $header]
  }
  dict set header nets $total
  return [list $header $nets]
}

# One D_NET as a dict: name, total, conn {kind name direction}, caps, resistors
proc spef_net {chunk names header} {
  set cap_scale [dict get $header cap_scale]
  set res_scale [dict get $header res_scale]
  set section ""
  set conn {}
  set caps {}
  set resistors {}
  foreach line [split $chunk "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {$words eq {}} {
      continue
    }
    set first [lindex $words 0]
    switch -- $first {
      *D_NET {
        set name [spef_resolve [lindex $words 1] $names]
        set total [expr {[lindex $words 2] * $cap_scale}]
        continue
      }
      *CONN - *CAP - *RES {
        set section $first
        continue
      }
      *END {
        break
      }
    }
    switch -- $section {
      *CONN {
        if {$first in {*P *I}} {
          lappend conn [list $first [spef_resolve [lindex $words 1] $names] [lindex $words 2]]
        }
      }
      *CAP {
        set nodes [lmap word [lrange $words 1 end-1] {spef_resolve $word $names}]
        lappend caps [list $nodes [expr {[lindex $words end] * $cap_scale}]]
      }
      *RES {
        set nodes [lmap word [lrange $words 1 2] {spef_resolve $word $names}]
        lappend resistors [list $nodes [expr {[lindex $words 3] * $res_scale}]]
      }
    }
  }
  return [dict create name $name total $total conn $conn caps $caps resistors $resistors]
}

proc port_net_filter {chunk names} {
  return [expr {[string first "\n*P " $chunk] >= 0}]
}

proc boundary_net_filter {chunk names} {
  global ports
  set conn_end [string first "\n*CAP" $chunk]
  foreach line [split [string range $chunk 0 $conn_end] "\n"] {
    if {[regexp {^\*I (\S+):} $line -> instance]} {
      if {[dict exists $names $instance]} {
        set instance [dict get $names $instance]
      }
      if {$instance in $ports} {
        return 1
      }
    }
  }
  return 0
}

# New node names of one side of a joined net. Pins keep their names under
# the instance path, the port node becomes the junction, and every other
# node of the side gets a fresh index of the joined net.
proc boundary_node {node side_net prefix junctions ports_of_side joined counter_name map_name} {
  upvar 1 $counter_name counter $map_name map
  if {[dict exists $junctions $node]} {
    return [dict get $junctions $node]
  }
  if {$node in $ports_of_side} {
    return $node
  }
  set colon [string last : $node]
  if {$colon > 0 && [string range $node 0 [expr {$colon - 1}]] ne $side_net} {
    return $prefix$node
  }
  if {![dict exists $map $node]} {
    dict set map $node "$joined:[incr counter]"
  }
  return [dict get $map $node]
}

proc stitch_boundary {port_spef top_spef output} {
  global ports
  lassign [spef_read $port_spef port_net_filter] port_header port_nets
  lassign [spef_read $top_spef boundary_net_filter] top_header top_nets

  set by_port {}
  foreach net $port_nets {
    set pins {}
    foreach item [dict get $net conn] {
      if {[lindex $item 0] eq "*P"} {
        lappend pins [lindex $item 1]
      }
    }
    if {[llength $pins] != 1} {
      error "partition net [dict get $net name] reaches [llength $pins] ports"
    }
    dict set by_port [lindex $pins 0] $net
  }

  set channel [open $output w]
  puts $channel "*SPEF \"ieee 1481-1999\""
  puts $channel "*DESIGN \"dce_top\""
  puts $channel "*DATE \"\""
  puts $channel "*VENDOR \"\""
  puts $channel "*PROGRAM \"flat_timing.tcl\""
  puts $channel "*VERSION \"1\""
  puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $channel "*DIVIDER /"
  puts $channel "*DELIMITER :"
  puts $channel "*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 PS"
  puts $channel "*C_UNIT 1 FF"
  puts $channel "*R_UNIT 1 KOHM"
  puts $channel "*L_UNIT 1 HENRY"
  puts $channel ""

  set joined_pins 0
  set missing {}
  foreach net $top_nets {
    set joined [dict get $net name]
    set counter 1000000
    set total [dict get $net total]
    set conn {}
    set caps {}
    set resistors {}
    set sides {}

    # Top side: partition pins become junction nodes
    set junctions {}
    set top_ports {}
    foreach item [dict get $net conn] {
      lassign $item kind name direction
      if {$kind eq "*P"} {
        lappend top_ports $name
      }
      if {$kind eq "*I" && [regexp {^(u_port\d+):(.+)$} $name -> instance pin] && $instance in $ports} {
        if {![dict exists $by_port $pin]} {
          lappend missing $name
          continue
        }
        dict set junctions $name "$joined:[incr counter]"
        lappend sides [list $instance $pin [dict get $junctions $name]]
        incr joined_pins
        continue
      }
      lappend conn [list $kind $name $direction]
    }
    lappend sides [list "" "" ""]

    foreach side $sides {
      lassign $side instance pin junction
      if {$instance eq ""} {
        set side_net $net
        set prefix ""
        set side_junctions $junctions
        set side_ports $top_ports
      } else {
        set side_net [dict get $by_port $pin]
        set prefix $instance/
        set side_junctions [dict create $pin $junction]
        set side_ports {}
        set total [expr {$total + [dict get $side_net total]}]
        foreach item [dict get $side_net conn] {
          lassign $item kind name direction
          if {$kind eq "*I"} {
            lappend conn [list *I $prefix$name $direction]
          }
        }
      }
      set side_name [dict get $side_net name]
      set side_pins {}
      foreach item [dict get $side_net conn] {
        dict set side_pins [lindex $item 1] 1
      }
      set map {}

      # A coupling capacitor is grounded at the node of this net, as
      # read_spef does by default.
      foreach item [dict get $side_net caps] {
        lassign $item nodes value
        set own ""
        foreach node $nodes {
          if {[string equal -length [string length $side_name:] $side_name: $node] || [dict exists $side_pins $node]} {
            set own $node
            break
          }
        }
        if {$own eq ""} {
          error "capacitor on none of the nodes of $side_name: $nodes"
        }
        lappend caps [list [boundary_node $own $side_name $prefix $side_junctions $side_ports $joined counter map] $value]
      }
      foreach item [dict get $side_net resistors] {
        lassign $item nodes value
        set renamed [lmap node $nodes {boundary_node $node $side_name $prefix $side_junctions $side_ports $joined counter map}]
        lappend resistors [list $renamed $value]
      }
    }

    puts $channel "*D_NET $joined [format %.6g $total]"
    puts $channel "*CONN"
    foreach item $conn {
      puts $channel [join $item " "]
    }
    puts $channel "*CAP"
    set index 0
    foreach item $caps {
      puts $channel "[incr index] [lindex $item 0] [format %.6g [lindex $item 1]]"
    }
    puts $channel "*RES"
    set index 0
    foreach item $resistors {
      puts $channel "[incr index] [join [lindex $item 0] " "] [format %.6g [lindex $item 1]]"
    }
    puts $channel "*END"
    puts $channel ""
  }
  close $channel
  return [list [llength $top_nets] $joined_pins $missing [dict get $port_header nets] [dict get $top_header nets]]
}

# =============================================================================
# Session: one mode at one corner (sta)
# =============================================================================

proc pin_names {pins} {
  return [lmap pin $pins {get_full_name $pin}]
}

proc in_partition {name} {
  return [regexp {^u_port\d+/} $name]
}

# Worst path of each path group, labelled by its capture clock and by the
# kind of check where it is not a plain register check
proc group_rows {check delay} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path_end endpoint_clock]
    set label [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    if {[$path_end is_path_delay]} {
      append label " max_delay"
    } elseif {[$path_end is_gated_clock]} {
      append label " gating"
    } elseif {[$path_end check_role] in {recovery removal}} {
      append label " [$path_end check_role]"
    }
    lappend rows [list $label $path_end]
  }
  return $rows
}

proc path_fields {path_end} {
  return [list slack [get_property $path_end slack] \
    start [get_full_name [get_property $path_end startpoint]] \
    end [get_full_name [get_property $path_end endpoint]]]
}

# Crossings inside each partition, as the partition's own constraints bound
# them. The top's constraints see the partitions as Liberty cells and carry
# none of these.
proc partition_crossings {} {
  global ports
  set core_registers [pin_names [all_registers -clock core_clk -cells]]
  set core_gates {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    if {[in_partition $name]} {
      set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
      if {[get_clocks core_clk] in $clocks} {
        lappend core_gates $name
      }
    }
  }

  foreach port $ports {
    set index [string range $port 6 end]
    set own [lsearch -all -inline -glob $core_registers $port/*]
    set own_gates [lsearch -all -inline -glob $core_gates $port/*]
    set core_endpoints [get_cells [concat $own $own_gates]]
    set core_gray_sync [get_cells [lsearch -all -inline -glob $own *u_wr_gray_sync.meta*]]
    set core_rd_gray {}
    foreach name [lsearch -all -inline -glob $own *rd_gray*] {
      if {![string match *_sync.* $name]} {
        lappend core_rd_gray $name
      }
    }
    set core_rd_gray [get_cells $core_rd_gray]
    set core_status_sync [get_cells [lsearch -all -inline -glob $own *status_sync.meta*]]

    foreach lane {a b} clock [list lane[expr {2 * $index}]_clk lane[expr {2 * $index + 1}]_clk] {
      set lane_registers [lsearch -all -inline -glob [pin_names [all_registers -clock $clock -cells]] $port/*]
      set lane_gray [get_cells [lsearch -all -inline -glob $lane_registers *wr_gray*]]
      set lane_gray_sync [get_cells [lsearch -all -inline -glob $lane_registers *u_rd_gray_sync.meta*]]
      set lane_storage [get_cells [lsearch -all -inline -glob $lane_registers *g_entry*]]
      set lane_all [get_cells $lane_registers]
      foreach group [list $core_gray_sync $core_rd_gray $core_status_sync $lane_gray $lane_gray_sync $lane_storage] {
        if {$group eq {}} {
          error "$port: a register group of the lane $lane crossings is empty"
        }
      }

      # Gray write pointer into the core synchronizer: one bit moves per
      # write, so only the 600 ps flight is bounded
      set_max_delay 600 -ignore_clock_latency -from $lane_gray -to $core_gray_sync
      # Gray write pointer: the synchronizer resolves any hold miss
      set_false_path -hold -from $lane_gray -to $core_gray_sync

      # Gray read pointer into the lane synchronizer, bounded as the write pointer
      set_max_delay 600 -ignore_clock_latency -from $core_rd_gray -to $lane_gray_sync
      # Gray read pointer: the synchronizer resolves any hold miss
      set_false_path -hold -from $core_rd_gray -to $lane_gray_sync

      # An entry is read two synchronizer cycles after the pointer that
      # covers it has moved, so the head select is bounded like the pointer
      set_max_delay 600 -ignore_clock_latency -from $lane_storage -to $core_endpoints
      # Buffer entries: stable for two core cycles before the read
      set_false_path -hold -from $lane_storage -to $core_endpoints

      # Lock and overflow status are levels into their synchronizer
      set_max_delay 600 -ignore_clock_latency -from $lane_all -to $core_status_sync
      # Lane status: the synchronizer resolves any hold miss
      set_false_path -hold -from $lane_all -to $core_status_sync
    }

    # The top bounds a lane reset to the partition pin and the partition
    # from its pin to the synchronizer, 600 ps each. Flat, the pin is no
    # endpoint, so the sum bounds the path through it.
    set reset_pins [get_pins [list $port/lane_a_rst_n $port/lane_b_rst_n]]
    set_max_delay 1200 -ignore_clock_latency -through $reset_pins
    # Lane resets: the release is resynchronized, so hold is no real check
    set_false_path -hold -through $reset_pins
  }
}

# Cell pins just inside a partition clock pin
proc entry_pins {pin_name} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets $pin_name]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend found $pin
    }
  }
  if {$found eq {}} {
    error "no cell pin inside $pin_name"
  }
  return $found
}

# Early and late arrival where the clock enters a partition
proc entry_arrival {pin_name} {
  set early 1e30
  set late 1e30
  foreach pin [entry_pins $pin_name] {
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {min($late, [get_property $pin arrival_max_rise])}]
  }
  if {![finite $early] || ![finite $late]} {
    error "no clock arrival inside $pin_name"
  }
  return [list $early $late]
}

# Insertion and skew of a clock over groups of sinks, each group with the
# early and late arrival that it counts from. Skew is the latest late
# arrival less the earliest early arrival.
proc clock_row {clock groups skew_limit insertion_limit reference} {
  set earliest 1e30
  set latest -1e30
  set latest_pin ""
  set count 0
  foreach {origin pins} $groups {
    lassign $origin early_origin late_origin
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![finite $early] || ![finite $late]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set earliest [expr {min($earliest, $early - $early_origin)}]
      if {$late - $late_origin > $latest} {
        set latest [expr {$late - $late_origin}]
        set latest_pin [get_full_name $pin]
      }
      incr count
    }
  }
  if {$count == 0} {
    error "$clock reaches no register"
  }
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew > $skew_limit || $latest > $insertion_limit ? "over" : "ok"}]
  result clock clock $clock sinks $count reference $reference \
    insertion [format %.1f $latest] insertion_limit $insertion_limit \
    skew [format %.1f $skew] skew_limit $skew_limit verdict $verdict latest $latest_pin
  return [expr {$verdict eq "ok" ? 0 : 1}]
}

proc run_session {} {
  global ports clock_pins
  global core_skew_limit core_insertion_limit lane_skew_limit lane_insertion_limit

  set mode [environment FLAT_MODE]
  set corner [environment FLAT_CORNER]
  set estimated [environment FLAT_ESTIMATED 0]
  set reports [environment FLAT_REPORTS]
  set failed 0
  suppress_msg 1212 1111

  # ---------------------------------------------------------------------------
  # Libraries and netlists
  # ---------------------------------------------------------------------------

  set libraries [environment FLAT_LIBS]
  foreach library $libraries {
    if {![file readable $library]} {
      fail_now "cannot read Liberty $library"
    }
    read_liberty $library
  }
  result libraries count [llength $libraries]

  read_verilog [environment FLAT_PORT_NETLIST]
  read_verilog [environment FLAT_TOP_NETLIST]
  if {[catch {link_design -no_black_boxes dce_top} message]} {
    fail_now "link of dce_top: $message"
  }
  foreach port $ports {
    set cell [get_cells -quiet $port]
    if {$cell eq "" || [get_property $cell ref_name] ne "dce_port"} {
      fail_now "$port is not an instance of dce_port"
    }
  }
  result netlist instances [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]]

  # ---------------------------------------------------------------------------
  # Parasitics
  # ---------------------------------------------------------------------------

  foreach port $ports {
    read_spef -path $port [environment FLAT_PORT_SPEF]
  }
  read_spef [environment FLAT_TOP_SPEF]
  read_spef [environment FLAT_BOUNDARY_SPEF]

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set counts {}
  foreach level [concat dce_top $ports] {
    dict set counts $level {unannotated 0 partial 0}
  }
  set list ""
  set parsed 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set list unannotated
      incr parsed
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set list partial
      incr parsed
    } elseif {[regexp {^ (\S+)$} $line -> name] && $list ne ""} {
      # A driver with no load, such as a tree's dummy load, needs no parasitics
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$list eq "unannotated" && [llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
        continue
      }
      set level [expr {[regexp {^(u_port\d+)/} $name -> port] ? $port : "dce_top"}]
      dict with counts $level {
        incr $list
      }
    }
  }
  if {$parsed != 2} {
    fail_now "report_parasitic_annotation gave no counts"
  }
  foreach level [dict keys $counts] {
    set nets [llength [get_nets -quiet [expr {$level eq "dce_top" ? "*" : "$level/*"}]]]
    dict with counts $level {
      result annotation level $level netlist_nets $nets unannotated $unannotated partial $partial
      if {$unannotated + $partial > 0} {
        incr failed
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Constraints
  # ---------------------------------------------------------------------------

  # The tree builder names its buffers clkbuf_*
  set top_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  if {!$top_tree && !$estimated} {
    fail_now "the top has no clock tree"
  }
  set ::clock_tree_built $top_tree
  set sdc [environment FLAT_SDC]
  if {[catch {read_sdc $sdc} message]} {
    fail_now "constraints [file tail $sdc]: $message"
  }

  # Without a tree at the top the clocks stay ideal. Clock pin arrivals are
  # still traced through the partition trees, so these are measured.
  if {$top_tree} {
    set_propagated_clock [all_clocks]
    set clocking "propagated"
  } else {
    set clocking "ideal, since the top has no clock tree"
  }
  if {$mode eq "func"} {
    partition_crossings
  }
  result constraints sdc [file tail $sdc] clocks $clocking

  # ---------------------------------------------------------------------------
  # Slack by path group
  # ---------------------------------------------------------------------------

  foreach {check delay} {setup max hold min} {
    set rows [group_rows $check $delay]
    if {$rows eq {}} {
      fail_now "no $check path"
    }
    foreach row $rows {
      lassign $row label path_end
      set fields [path_fields $path_end]
      result slack check $check group $label {*}$fields
      if {[dict get $fields slack] < 0} {
        incr failed
      }
    }
    report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/${check}_groups.rpt
  }

  # ---------------------------------------------------------------------------
  # Paths across the partition boundary
  # ---------------------------------------------------------------------------

  set top_registers {}
  foreach cell [all_registers -cells] {
    if {![in_partition [get_full_name $cell]]} {
      lappend top_registers $cell
    }
  }
  set top_endpoints {}
  foreach pin [all_registers -data_pins] {
    if {![in_partition [get_full_name $pin]]} {
      lappend top_endpoints $pin
    }
  }
  foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    lappend top_endpoints {*}[get_pins -of_objects $sram -filter "direction == input"]
  }
  set inputs {}
  set outputs {}
  foreach port $ports {
    foreach pin [get_pins $port/*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {$name ni $clock_pins} {
        lappend inputs $pin
      }
    }
  }

  foreach {check delay} {setup max hold min} {
    foreach direction {in out} {
      if {$direction eq "in"} {
        set selection [list -from $top_registers -through $inputs]
      } else {
        set selection [list -through $outputs -to $top_endpoints]
      }
      set path_ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {$path_ends eq {}} {
        fail_now "no $check path $direction"
      }
      set fields [path_fields [lindex $path_ends 0]]
      result boundary check $check direction $direction {*}$fields
      if {[dict get $fields slack] < 0} {
        incr failed
      }
      report_checks {*}$selection -path_delay $delay -fields {slew cap fanout} -digits 1 > $reports/${check}_$direction.rpt
    }
  }

  # ---------------------------------------------------------------------------
  # Clock trees
  # ---------------------------------------------------------------------------

  if {$mode eq "func"} {
    # The staging SRAM clock pins are sinks of the same tree
    set sinks {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      dict set sinks $pin 1
    }
    foreach sram [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
      foreach pin [get_pins -of_objects $sram -filter "name =~ *clk"] {
        dict set sinks $pin 1
      }
    }
    set sinks [dict keys $sinks]

    # Without a top tree each partition's sinks count from its own pin
    if {$top_tree} {
      set groups [list {0.0 0.0} $sinks]
      set reference "top pin"
    } else {
      set by_port {}
      foreach pin $sinks {
        if {[regexp {^(u_port\d+)/} [get_full_name $pin] -> port]} {
          dict lappend by_port $port $pin
        }
      }
      set groups {}
      foreach port $ports {
        lappend groups [entry_arrival $port/core_clk] [dict get $by_port $port]
      }
      set reference "partition pins"
    }
    incr failed [clock_row core_clk $groups $core_skew_limit $core_insertion_limit $reference]

    for {set lane 0} {$lane < 16} {incr lane} {
      set port u_port[expr {$lane / 2}]
      set pin [expr {$lane % 2 ? "lane_b_clk" : "lane_a_clk"}]
      set groups [list [entry_arrival $port/$pin] [all_registers -clock lane${lane}_clk -clock_pins]]
      incr failed [clock_row lane${lane}_clk $groups $lane_skew_limit $lane_insertion_limit $port/$pin]
    }
  } else {
    result clock clock none reason "scan_clk clocks every register in shift mode"
  }

  result end failed $failed
  puts [expr {$failed == 0 ? "PASS" : "FAIL"}]
  exit [expr {$failed == 0 ? 0 : 1}]
}

# =============================================================================
# Parent: inputs, boundary parasitics, sessions and summary
# =============================================================================

# Jobs run as child processes, FLAT_JOBS (2) at a time. Each job is a name,
# a command, its environment and a log file.
proc run_jobs {jobs} {
  global job_queue job_status running
  set job_queue $jobs
  set job_status {}
  set running 0
  while {$running < [environment FLAT_JOBS 2] && [start_job]} {}
  while {$running > 0} {
    vwait running
  }
  return $job_status
}

proc start_job {} {
  global job_queue running
  if {$job_queue eq {}} {
    return 0
  }
  set job_queue [lassign $job_queue job]
  lassign $job name command settings log
  foreach {key value} $settings {
    set ::env($key) $value
  }
  set log_channel [open $log w]
  set channel [open |[list timeout [environment FLAT_TIMEOUT 3600] {*}$command 2>@1] r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list job_output $name $channel $log_channel]
  incr running
  puts "started $name"
  return 1
}

proc job_output {name channel log_channel} {
  global job_status running
  puts -nonewline $log_channel [read $channel]
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status 0
  if {[catch {close $channel} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 255}]
  }
  close $log_channel
  dict set job_status $name $status
  puts "finished $name (exit $status)"
  start_job
  incr running -1
}

proc session_results {log} {
  set results {}
  set channel [open $log r]
  while {[gets $channel line] >= 0} {
    if {[string match "RESULT *" $line]} {
      lappend results $line
    }
  }
  close $channel
  return $results
}

proc shown {path} {
  global project_root
  set prefix $project_root/
  if {[string equal -length [string length $prefix] $prefix $path]} {
    return [string range $path [string length $prefix] end]
  }
  return $path
}

proc absolute {path} {
  return [expr {[file pathtype $path] eq "absolute" ? $path : [file join [pwd] $path]}]
}

proc run_parent {} {
  global project_root script_path modes corners
  set started [clock seconds]
  set estimated [environment FLAT_ESTIMATED 0]
  set work [absolute [environment FLAT_WORK $project_root/build/flat]]
  file mkdir $work

  puts "Flat timing of dce_top with eight dce_port instances"
  if {$estimated} {
    puts ""
    puts "ESTIMATED PARASITICS: development run on placement estimates."
    puts "These figures are NOT sign-off figures."
  }
  puts ""

  # ---------------------------------------------------------------------------
  # Libraries
  # ---------------------------------------------------------------------------

  set sram_lib [environment FLAT_SRAM_LIB]
  foreach corner $corners {
    set libraries [environment FLAT_LIBS_[string toupper $corner]]
    if {$libraries eq {} || $sram_lib eq ""} {
      fail_now "no Liberty list for the $corner corner (FLAT_LIBS_[string toupper $corner], FLAT_SRAM_LIB)"
    }
    lappend libraries $sram_lib
    foreach library $libraries {
      if {![file readable $library]} {
        fail_now "cannot read Liberty $library"
      }
    }
    dict set corner_libs $corner $libraries
  }

  # ---------------------------------------------------------------------------
  # Netlists and parasitics of both levels
  # ---------------------------------------------------------------------------

  # A netlist or SPEF that is named must exist. One that is missing beside
  # the database is written from the database.
  set exports {}
  foreach level {dce_port dce_top} key {PORT TOP} early_stage {5_1_grt 3_place} {
    set results $project_root/build/$level/results/asap7/$level/base
    set stage [expr {$estimated ? $early_stage : "6_final"}]
    set database [absolute [environment FLAT_${key}_DB $results/$stage.odb]]
    set settings [list FLAT_ROLE export FLAT_DB $database FLAT_ESTIMATED $estimated \
      FLAT_LIBS [dict get $corner_libs slow] FLAT_NETLIST_OUT "" FLAT_SPEF_OUT ""]

    if {$estimated} {
      set netlist $work/$level.v
      set spef $work/${level}_estimated.spef
      dict set settings FLAT_NETLIST_OUT $netlist
      dict set settings FLAT_SPEF_OUT $spef
    } else {
      foreach kind {NETLIST SPEF} suffix {v spef} {
        set given [environment FLAT_${key}_$kind]
        set path [expr {$given ne "" ? [absolute $given] : "[file rootname $database].$suffix"}]
        if {![file readable $path]} {
          if {$given ne ""} {
            fail_now "missing [string tolower $kind] [shown $path]"
          }
          set path $work/$level.$suffix
          dict set settings FLAT_${kind}_OUT $path
        }
        set [string tolower $kind] $path
      }
    }
    if {[dict get $settings FLAT_NETLIST_OUT] ne "" || [dict get $settings FLAT_SPEF_OUT] ne ""} {
      if {![file readable $database]} {
        fail_now "missing database [shown $database], and no netlist and SPEF beside it"
      }
      set command [list openroad -no_init -no_splash -threads 1 -exit $script_path]
      lappend exports [list export_$level $command $settings $work/export_$level.log]
    }
    dict set inputs $level [list $netlist $spef]
    puts [format "%-10s %-11s %s" $level database [shown $database]]
    puts [format "%-10s %-11s %s" "" netlist [shown $netlist]]
    puts [format "%-10s %-11s %s" "" parasitics [shown $spef]]
  }
  puts ""

  if {$exports ne {}} {
    dict for {name status} [run_jobs $exports] {
      if {$status != 0} {
        fail_now "$name failed, see [shown $work]/$name.log"
      }
    }
  }
  lassign [dict get $inputs dce_port] port_netlist port_spef
  lassign [dict get $inputs dce_top] top_netlist top_spef
  foreach file [list $port_netlist $port_spef $top_netlist $top_spef] {
    if {![file readable $file]} {
      fail_now "missing [shown $file]"
    }
  }

  set boundary_spef $work/boundary.spef
  if {[catch {stitch_boundary $port_spef $top_spef $boundary_spef} counts]} {
    fail_now "boundary parasitics: $counts"
  }
  lassign $counts joined_nets joined_pins missing port_nets top_nets
  puts "Boundary nets: $joined_nets top nets joined at $joined_pins partition pins"
  puts ""

  # ---------------------------------------------------------------------------
  # Sessions
  # ---------------------------------------------------------------------------

  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      set reports $work/${mode}_$corner
      file mkdir $reports
      set settings [list FLAT_ROLE session FLAT_MODE $mode FLAT_CORNER $corner FLAT_ESTIMATED $estimated \
        FLAT_LIBS [dict get $corner_libs $corner] FLAT_PORT_NETLIST $port_netlist FLAT_TOP_NETLIST $top_netlist \
        FLAT_PORT_SPEF $port_spef FLAT_TOP_SPEF $top_spef FLAT_BOUNDARY_SPEF $boundary_spef \
        FLAT_SDC $project_root/flow/dce_top/$mode.sdc FLAT_REPORTS $reports]
      set command [list sta -no_init -no_splash -threads 1 -exit $script_path]
      lappend sessions [list ${mode}_$corner $command $settings $reports/session.log]
    }
  }
  set statuses [run_jobs $sessions]
  puts ""

  set failures [summary $sessions $statuses [dict create dce_port $port_nets dce_top $top_nets]]
  if {$missing ne {}} {
    lappend failures "[llength $missing] partition pins have no net in the partition SPEF, such as [lindex $missing 0]"
  }

  puts "Run time [expr {([clock seconds] - $started + 30) / 60}] min, reports in [shown $work]"
  if {$estimated} {
    puts "ESTIMATED PARASITICS: NOT a sign-off figure."
  }
  foreach failure $failures {
    puts "error: $failure"
  }
  puts [expr {$failures eq {} ? "PASS" : "FAIL"}]
  exit [expr {$failures eq {} ? 0 : 1}]
}

# Tables of every session's results, and the list of what failed
proc summary {sessions statuses spef_nets} {
  global modes corners
  set failures {}
  set annotation {}
  set slack_rows {}
  set boundary_rows {}
  set clock_rows {}
  set worst {}
  set negative {}

  foreach session $sessions {
    lassign $session name -> -> log
    lassign [split $name _] mode corner
    set seen {}
    foreach line [session_results $log] {
      if {[catch {lrange $line 1 end} item] || [llength $item] % 2 != 1} {
        lappend failures "$name: unparsed line '$line'"
        continue
      }
      set fields [lassign $item section]
      dict incr seen $section
      set parsed [catch {
        switch -- $section {
          annotation {
            dict with fields {
              set file_nets [dict get $spef_nets [expr {$level eq "dce_top" ? "dce_top" : "dce_port"}]]
              dict set annotation $level [list $netlist_nets $file_nets $unannotated $partial]
            }
          }
          slack {
            dict with fields {
              lappend slack_rows [list $mode $corner $check $group [format %.1f $slack] $end]
              set key [list $mode $corner $check]
              if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
              }
              if {$slack < 0} {
                dict lappend negative $key $group
              }
            }
          }
          boundary {
            dict with fields {
              lappend boundary_rows [list $mode $corner $check $direction [format %.1f $slack] $start $end]
              if {$slack < 0} {
                set side [dict get {in "into the partitions" out "out of the partitions"} $direction]
                lappend failures "$name: $check slack [format %.1f $slack] ps on the worst path $side"
              }
            }
          }
          clock {
            if {[dict get $fields clock] ne "none"} {
              dict with fields {
                lappend clock_rows [list $corner $clock $sinks $reference $insertion $insertion_limit $skew $skew_limit $verdict]
                if {$verdict ne "ok"} {
                  lappend failures "$name: $clock insertion $insertion ps, skew $skew ps"
                }
              }
            }
          }
        }
      }]
      if {$parsed != 0} {
        lappend failures "$name: unparsed line '$line'"
      }
    }

    # Every section must be there, in full
    set expected [dict create libraries 1 netlist 1 annotation 9 constraints 1 boundary 4 end 1]
    dict set expected clock [expr {$mode eq "func" ? 17 : 1}]
    dict for {section count} $expected {
      set found [expr {[dict exists $seen $section] ? [dict get $seen $section] : 0}]
      if {$found != $count} {
        lappend failures "$name: section $section has $found of $count rows"
      }
    }
    foreach check {setup hold} {
      set key [list $mode $corner $check]
      if {![dict exists $worst $key]} {
        lappend failures "$name: no $check slack"
      } elseif {[dict exists $negative $key]} {
        set groups [dict get $negative $key]
        set count [llength $groups]
        lappend failures "$name: $check slack [format %.1f [dict get $worst $key]] ps, negative in $count path group[expr {$count == 1 ? "" : "s"}]"
      }
    }
    set status [dict get $statuses $name]
    if {$status ni {0 1}} {
      lappend failures "$name: session ended with exit $status, see [shown $log]"
    }
    if {![dict exists $seen end]} {
      set channel [open $log r]
      set text [read $channel]
      close $channel
      if {[regexp -line {^(?:error: |Error: )(.*)$} $text -> message]} {
        lappend failures "$name: stopped with '$message'"
      }
    }
  }

  puts "Parasitic annotation by level (nets with a load but no parasitics)"
  puts [format "  %-9s %12s %10s %12s %8s" level netlist_nets spef_nets unannotated partial]
  dict for {level counts} $annotation {
    puts [format "  %-9s %12s %10s %12s %8s" $level {*}$counts]
    lassign $counts -> -> unannotated partial
    if {$unannotated + $partial > 0} {
      lappend failures "$level: $unannotated nets without parasitics and $partial in part"
    }
  }
  puts ""

  puts "Worst slack by mode and corner (ps)"
  puts [format "  %-6s %-6s %9s %9s" mode corner setup hold]
  foreach mode $modes {
    foreach corner $corners {
      set values {}
      foreach check {setup hold} {
        set key [list $mode $corner $check]
        lappend values [expr {[dict exists $worst $key] ? [format %.1f [dict get $worst $key]] : "missing"}]
      }
      puts [format "  %-6s %-6s %9s %9s" $mode $corner {*}$values]
    }
  }
  puts ""

  puts "Worst slack by path group (ps)"
  puts [format "  %-6s %-6s %-6s %-20s %9s  %s" mode corner check group slack endpoint]
  foreach row $slack_rows {
    puts [format "  %-6s %-6s %-6s %-20s %9s  %s" {*}$row]
  }
  puts ""

  puts "Worst paths across the partition boundary (ps)"
  puts [format "  %-6s %-6s %-6s %-5s %9s  %s" mode corner check side slack "startpoint -> endpoint"]
  foreach row $boundary_rows {
    lassign $row mode corner check direction slack start end
    puts [format "  %-6s %-6s %-6s %-5s %9s  %s -> %s" $mode $corner $check $direction $slack $start $end]
  }
  puts ""

  puts "Clock trees in func mode (ps)"
  puts [format "  %-6s %-10s %6s %-20s %9s %6s %6s %6s  %s" corner clock sinks from insertion limit skew limit result]
  foreach row $clock_rows {
    puts [format "  %-6s %-10s %6s %-20s %9s %6s %6s %6s  %s" {*}$row]
  }
  puts ""
  return $failures
}

# =============================================================================
# Role
# =============================================================================

switch -- [environment FLAT_ROLE] {
  export  { export_level }
  session { run_session }
  ""      { run_parent }
  default { fail_now "unknown role [environment FLAT_ROLE]" }
}
