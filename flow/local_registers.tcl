# ----------------------------------------------------------------------
# local_registers.tcl
# Registers moved to the middle of their loads after global placement
# ----------------------------------------------------------------------

# Some registers exist only to carry a decoded control across the die in a
# cycle of its own: each FFT lane registers its own operand controls, and
# the solver registers its b = 0 and c = 0 tests beside their loads. Global
# placement keeps such a register beside its source instead: in route_05
# lane 1's copies stood at x = 730 to 840 um, beside the shared decode,
# and their outputs crossed 1 mm to lane 1's operand selects (-0.714 ns,
# the worst path). Each register that LOCAL_REGISTERS names is put at the
# median of its loads, and legalization takes it from there.
set block   [ord::get_db_block]
set moved   0
set unmatched {}

foreach pattern $::env(LOCAL_REGISTERS) {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr matched
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    $inst setLocation $x $y
    incr moved
  }
  if {$matched == 0} {
    lappend unmatched $pattern
  }
}

# A pattern that names no register means the netlist changed under it
if {[llength $unmatched] > 0} {
  utl::error FLW 943 "Local registers: no register matches [join $unmatched {, }]."
}
utl::info FLW 944 "Registers moved to the median of their loads: $moved."
