# ----------------------------------------------------------------------
# scan_replace.tcl
# Swap every flop for its scan twin
# ----------------------------------------------------------------------

# Runs after the floorplan and ahead of the power grid. OpenROAD's own
# scan_replace crashes on IHP once the grid exists, and swapMaster
# refuses masters with more pins, so each flop is rebuilt under its own
# name. SCD stays open until the chains are stitched after placement.

set db    [ord::get_db]
set block [ord::get_db_block]

# The pivot strobe is held only through the dead-logic removal
# (flow/keep_registers.tcl), so it is released before it is rebuilt.
foreach inst [$block getInsts] {
  if {[string match {u_ldl.pivot_valid*} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] "${name}__scan"]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $inst
  $twin rename $name
  incr replaced
}

utl::info FLW 901 "Scan replace: $replaced flops swapped for scan flops."

source [file join [file dirname [file normalize [info script]]] read_constraints.tcl]
