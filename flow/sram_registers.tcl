# ----------------------------------------------------------------------
# sram_registers.tcl
# Read-data registers moved beside their SRAM pins
# ----------------------------------------------------------------------

# Global placement pulls each read-data register toward its loads, so
# the SRAM output drives the long wire (82 fF on nm1 A_DOUT[42] against
# the macro's 64 fF in route_04). Each register is put just outside the
# keep-out in front of its pin, and legalization takes it from there.
set block    [ord::get_db_block]
set gap      [ord::microns_to_dbu 12.0]
set moved    0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]

  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
    if {[llength $registers] != 1} {
      continue
    }
    set register [lindex $registers 0]

    # Pins on the lower edge get the register below, on the upper above
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - $gap - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $gap}]
    }
    $register setLocation $x $y
    incr moved
  }
}

utl::info FLW 940 "SRAM read-data registers moved beside their pins: $moved."
