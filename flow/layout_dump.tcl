# ----------------------------------------------------------------------
# layout_dump.tcl
# Instances, grid straps and nets for the layout pictures
# ----------------------------------------------------------------------

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_TXT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_SPACER"} {
    continue
  }

  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "inst [$inst getId] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}

# ----------------------------------------------------------------------
# Grid straps
# ----------------------------------------------------------------------

set strap_layers {Metal5 TopMetal1}

foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in $strap_layers} {
        puts $out "strap [$net getName] $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Signal nets for the unit labels
# ----------------------------------------------------------------------

# Clock nets are left out because a clock net joins every unit it
# reaches, and so are nets wider than 50 pins (resets, enables, ties).
set max_pins 50

foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > $max_pins} {
    continue
  }

  set members {}
  set clock 0
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
      set clock 1
      break
    }
    lappend members [[$iterm getInst] getId]
  }
  if {!$clock} {
    puts $out "net [lsort -integer -unique $members]"
  }
}

close $out
