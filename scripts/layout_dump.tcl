# -----------------------------------------------------------------------------
# layout_dump.tcl
# Instance and pin boxes of a database for pictures
# -----------------------------------------------------------------------------

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out   [open $::env(IMAGE_DUMP) w]
set die   [$block getDieArea]

puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName] [$inst getName]"
}

foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]"
}

close $out
