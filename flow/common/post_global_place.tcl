# -----------------------------------------------------------------------------
# post_global_place.tcl
# Scan stitch and flow checks after global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# Unconstrained endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "post_global_place.tcl: unconstrained endpoints after global placement"
}

# Supplies, after the global connection rules are applied to the buffers
# that placement inserted
global_connect
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies ne {}} {
  error "post_global_place.tcl: [llength $open_supplies] unconnected supply pins: [lrange $open_supplies 0 4]"
}

# Macros fixed in place
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "post_global_place.tcl: macro [$inst getName] is not fixed in place"
  }
}
puts "post_global_place: constraints, supplies and macros checked"
