# ----------------------------------------------------------------------
# electrical_size.tcl
# Drivers over a slew or capacitance limit sized up
# ----------------------------------------------------------------------

# The design repair runs on global-route wires. A detour of the detailed
# route can still put a net over its limit (route_11: 324.5 fF on an FFT
# multiplier register against the flop's 300). The driver of each such
# net takes the next drive strength of its cell, which keeps its pins, so
# only the nets of the sized cells are routed again.
proc next_drive_cell {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> base strength]} {
    return ""
  }
  set dont_use [split $::env(DONT_USE_CELLS)]
  foreach larger {2 4 8 16} {
    if {$larger <= $strength || "$base$larger" in $dont_use} {
      continue
    }
    # One cell for each corner's library
    set cell [lindex [get_lib_cells -quiet */$base$larger] 0]
    if {$cell ne ""} {
      return [get_name $cell]
    }
  }
  return ""
}

# Timing nets over a slew or capacitance limit
proc electrical_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]

  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

proc size_electrical_drivers {} {
  set drivers [dict create]
  foreach net [electrical_violator_nets] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [[sta::sta_to_db_pin $driver] getInst] 1
    }
  }

  set sized 0
  foreach inst [dict keys $drivers] {
    set name [$inst getName]
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set larger [next_drive_cell $master]
    if {$larger eq ""} {
      utl::warn FLW 949 "No larger cell for $name ($master)."
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    utl::info FLW 956 "$name sized from $master to $larger for its slew or load."
    incr sized
  }
  utl::info FLW 957 "Drivers sized up for slew or capacitance: $sized."
  return $sized
}
