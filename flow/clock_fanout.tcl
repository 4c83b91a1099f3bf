# ----------------------------------------------------------------------
# clock_fanout.tcl
# Clock nets split to the library's fanout limit
# ----------------------------------------------------------------------

# The tree builder leaves out the buffers of an H-tree level whose
# segment is short, so a small tree can drive all its leaf buffers from
# the root (route_10: clkbuf_0_hclk drove 16 against the library's 8).
# Such a net gets one buffer for each group of loads, grouped from west
# to east, each at the middle of its group. Every load of the net then
# sees one more buffer, so the net's own skew is kept.
set fanout_limit $::env(CLOCK_MAX_FANOUT)
set split_nets   0
set split_count  0

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    continue
  }
  set loads  [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $loads] <= $fanout_limit || [llength $driver] != 1} {
    continue
  }

  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  set placed {}
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend placed [list $x $y $pin]
  }
  set placed [lsort -integer -index 0 $placed]
  set master [[[[sta::sta_to_db_pin $driver] getInst] getMaster] getName]

  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set pins  [lmap entry $group {lindex $entry 2}]
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_fanout_$split_count -net_name clknet_fanout_$split_count
    incr split_count
  }
  incr split_nets
}

utl::info FLW 952 "Clock nets over $fanout_limit loads split: $split_nets, with $split_count buffers."
