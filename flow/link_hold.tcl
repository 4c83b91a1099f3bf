# ----------------------------------------------------------------------
# link_hold.tcl
# Delay cells at the west link stage inputs
# ----------------------------------------------------------------------

# The west link stage is clocked about 0.22 ns after the mean latency
# that the input budget follows, and routing takes another 0.1 ns of its
# hold slack (route_04, -0.063 ns at the fast corner). Each input whose
# hold slack is under the margin gets one delay cell, about 0.25 ns at
# the fast corner and 0.7 ns at the slow, where the input has over
# 2.5 ns of setup slack.
set link_margin [expr {$::env(LINK_HOLD_MARGIN_NS) * 1e-9}]
set link_cells  0

# Pins are taken from their cells, because the brackets in the register
# names read as wildcards in a pin pattern.
set link_pins {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_sdf*" u_link.west_stage*] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin name] eq "D"} {
      lappend link_pins $pin
    }
  }
}
if {[llength $link_pins] != 144} {
  utl::error FLW 947 "Link hold: [llength $link_pins] west stage inputs found, 144 expected."
}

foreach pin $link_pins {
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  if {$path eq "" || [$path slack] >= $link_margin} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -buffer_name link_hold_$link_cells -net_name link_hold_net_$link_cells
  incr link_cells
}

utl::info FLW 950 "Link inputs with a hold delay cell: $link_cells."
