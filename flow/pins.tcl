# ----------------------------------------------------------------------
# pins.tcl
# Block pins by edge and interface
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set ::die_width  [ord::dbu_to_microns [$die dx]]
set ::die_height [ord::dbu_to_microns [$die dy]]

# Port names of a bus in bit order, or the scalar names as given
proc bus_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend found [list 0 $port]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
        lappend found [list $index $port]
      }
    }
    if {![llength $found]} {
      utl::error FLW 910 "Pin placement: no port named $name."
    }
    foreach item [lsort -integer -index 0 $found] {
      lappend bits [lindex $item 1]
    }
  }
  return $bits
}

# Spread pins evenly from start to end (um) along one edge
proc place_along {edge pins start end} {
  set count [llength $pins]
  set step  [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    switch $edge {
      north {
        set x [expr {round($along / 0.48) * 0.48}]
        place_pin -pin_name $pin -layer Metal2 -location [list $x $::die_height] -pin_size {0.30 2.00} -force_to_die_boundary
      }
      south {
        set x [expr {round($along / 0.48) * 0.48}]
        place_pin -pin_name $pin -layer Metal2 -location [list $x 0.0] -pin_size {0.30 2.00} -force_to_die_boundary
      }
      west {
        set y [expr {round($along / 0.42) * 0.42}]
        place_pin -pin_name $pin -layer Metal3 -location [list 0.0 $y] -pin_size {2.00 0.30} -force_to_die_boundary
      }
      east {
        set y [expr {round($along / 0.42) * 0.42}]
        place_pin -pin_name $pin -layer Metal3 -location [list $::die_width $y] -pin_size {2.00 0.30} -force_to_die_boundary
      }
    }
    incr index
  }
}

# ======================================================================
# North edge
# ======================================================================

# AHB-Lite, its clock and reset, west of hb0 beside the bridge
set ahb_pins [bus_bits $block {hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata}]
place_along north $ahb_pins 20.16 240.00

# Sample stream, core clock and reset in the gap between hb1 and hb2
set sample_pins [bus_bits $block {core_clk core_rst_n s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tid s_axis_tdata}]
place_along north $sample_pins 1330.08 1449.12

# ======================================================================
# South edge
# ======================================================================

# Symbol stream and interrupt in the gap between nm0 and nm1
set symbol_pins [bus_bits $block {m_axis_tvalid m_axis_tready m_axis_tlast irq m_axis_tdata}]
place_along south $symbol_pins 1310.40 1468.80

# Scan pins in the west and east columns, chain 15 (hclk) westmost
set west_scan {scan_en test_mode scan_in[15] scan_out[15]}
foreach chain {0 1 2 3 4 5 6} {
  lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_scan {}
foreach chain {7 8 9 10 11 12 13 14} {
  lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along south $west_scan 36.00 296.16
place_along south $east_scan 2448.00 2743.68

# ======================================================================
# West and east edges
# ======================================================================

# SoC link, bit 0 at the south end on both sides. The FFT banks stand at
# both edges in die rows 417 to 574 and 976 to 1134 um, so the link pins
# take the three stretches between them, at a pitch of about 6.9 um.
set link_stretches {35.70 405.06 55  585.06 965.16 56  1145.34 1364.16 33}
foreach {side port} {west link_in east link_out} {
  set bits [bus_bits $block $port]
  set first 0
  foreach {start end count} $link_stretches {
    place_along $side [lrange $bits $first [expr {$first + $count - 1}]] $start $end
    incr first $count
  }
}
