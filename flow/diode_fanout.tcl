# ----------------------------------------------------------------------
# diode_fanout.tcl
# Signal nets split where antenna diodes exceed the fanout limit
# ----------------------------------------------------------------------

# The antenna repair runs after the design repair, and each diode it adds
# is one more load on the net (route_11: place38081 drove 7 gates and 10
# diodes, against the library's 8). The loads nearest the driver stay on
# the net, and the rest get one buffer for each group of up to the limit,
# each at the middle of its group. Loads are ordered by distance from the
# driver, so a diode stays in the group of the gate beside it.
proc split_diode_nets {limit} {
  set block  [ord::get_db_block]
  set split  0
  set buffer_count 0

  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] ||
        [llength [$net getITerms]] <= $limit + 1} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq "" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads   [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $loads] <= $limit || [llength $drivers] != 1} {
      continue
    }
    set diodes 0
    foreach pin $loads {
      if {[string match *antenna* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
        incr diodes
      }
    }
    if {$diodes == 0} {
      continue
    }

    # Groups needed, with one load of the net taken by each buffer
    set groups 1
    while {[llength $loads] - ($limit - $groups) > $groups * $limit} {
      incr groups
    }
    set keep [expr {$limit - $groups}]

    lassign [[[sta::sta_to_db_pin [lindex $drivers 0]] getInst] getLocation] driver_x driver_y
    set placed {}
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lappend placed [list $distance $x $y $pin]
    }
    set moved [lrange [lsort -integer -index 0 $placed] $keep end]
    set size  [expr {([llength $moved] + $groups - 1) / $groups}]

    for {set first 0} {$first < [llength $moved]} {incr first $size} {
      set group [lrange $moved $first [expr {$first + $size - 1}]]
      set pins  [lmap entry $group {lindex $entry 3}]
      set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
        -buffer_name diode_split_$buffer_count -net_name diode_split_net_$buffer_count
      incr buffer_count
    }
    incr split
  }

  utl::info FLW 948 "Nets over $limit loads with antenna diodes split: $split, with $buffer_count buffers."
  return $buffer_count
}
