# ----------------------------------------------------------------------
# set_rc.tcl
# Wire and via parasitics of the estimates by corner
# ----------------------------------------------------------------------

# Fitted to the extraction of run route_04 (runs/route_04_correlation):
# about 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via, and a
# capacitance per um that is highest on Metal5, where the long nets run.
# The platform's figures put 0.086 fF/um on Metal5, less than half of
# what is extracted there. Each corner takes the capacitance spread that
# sign-off applies to the kit's nominal extraction rules.
set rc_scales {slow 1.12 typ 1.00 fast 0.88}

set rc_layers {
  Metal1  8.546e-03  1.0e-10
  Metal2  0.440e-03  0.120e-03
  Metal3  0.440e-03  0.181e-03
  Metal4  0.440e-03  0.142e-03
  Metal5  0.440e-03  0.195e-03
}

set rc_vias {
  Via1     20.0e-03
  Via2     20.0e-03
  Via3     20.0e-03
  Via4     20.0e-03
  TopVia1   4.0e-03
  TopVia2   2.2e-03
}

# Wire models before routing, vias included
set rc_signal {0.98e-03 0.200e-03}
set rc_clock  {0.98e-03 0.174e-03}

if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set rc_corners $::env(CORNERS)
} else {
  set rc_corners {}
}

foreach corner [expr {[llength $rc_corners] ? $rc_corners : {""}}] {
  set scale 1.0
  set corner_args {}
  if {$corner ne ""} {
    set scale [dict get $rc_scales $corner]
    set corner_args [list -corner $corner]
  }

  foreach {layer resistance capacitance} $rc_layers {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}] {*}$corner_args
  }
  foreach {via resistance} $rc_vias {
    set_layer_rc -via $via -resistance $resistance {*}$corner_args
  }
  set_wire_rc -signal -resistance [lindex $rc_signal 0] \
    -capacitance [expr {[lindex $rc_signal 1] * $scale}] {*}$corner_args
  set_wire_rc -clock -resistance [lindex $rc_clock 0] \
    -capacitance [expr {[lindex $rc_clock 1] * $scale}] {*}$corner_args
}
