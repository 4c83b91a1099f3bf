# ----------------------------------------------------------------------
# layout_dump.tcl
# Instance boxes of a placed database for the picture
# ----------------------------------------------------------------------

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_TXT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : ([string match spare_* [$inst getName]] ? "spare" : ([string match sg13g2_sdf* $master] ? "flop" : "cell"))}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
