# -----------------------------------------------------------------------------
# changed_cells.tcl
# New and resized cells of a repair, legalized around all others
# -----------------------------------------------------------------------------

# Master of every instance, taken before a repair
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Instances that are new or have another master than before
proc changed_cells {masters_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes the changed cells only: every other placed cell is locked around
# the legalization and released after it
proc legalize_changed {changed} {
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
