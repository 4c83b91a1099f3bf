# ----------------------------------------------------------------------
# tie_cells.tcl
# Tie cells moved beside their only load
# ----------------------------------------------------------------------

# Tie cells are made at the floorplan and follow global placement, and
# the SRAM read-data registers move to their pins after it, so a tie can
# end far from its load. In route_14 the tie of fb3's B_BIST_BM[29] lay
# 150 um away, below the macro (0.748 ns slew against the pin's 0.595 ns
# at the slow corner), and 918 tie loads were over 40 um from their tie.
# Each tie with a single load over the distance is put at that load, or
# just outside the macro edge that holds the pin, and the legalizer then
# takes it to the nearest free site.
#
# On a routed database only the ties of nets named in over_limit (a dict)
# move, because every moved tie's net is routed again, mostly into the
# crowded SRAM pin edges.
proc move_ties_to_loads {max_distance_um {over_limit all}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set limit  [expr {round($max_distance_um * $dbu)}]
  set margin [expr {round(2.0 * $dbu)}]
  set moved  {}

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi} ||
        [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {$over_limit ne "all" && ![dict exists $over_limit [$net getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]

    # Pin centres
    set tie_box  [$output getBBox]
    set load_box [$load getBBox]
    set tie_x  [expr {([$tie_box xMin] + [$tie_box xMax]) / 2}]
    set tie_y  [expr {([$tie_box yMin] + [$tie_box yMax]) / 2}]
    set pin_x  [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    set pin_y  [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
    if {abs($tie_x - $pin_x) + abs($tie_y - $pin_y) <= $limit} {
      continue
    }

    set load_inst [$load getInst]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {[[$load_inst getMaster] isBlock]} {
      set macro [$load_inst getBBox]
      set edges [list \
        [list [expr {$pin_y - [$macro yMin]}] $pin_x [expr {[$macro yMin] - $margin - $height}]] \
        [list [expr {[$macro yMax] - $pin_y}] $pin_x [expr {[$macro yMax] + $margin}]] \
        [list [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMin] - $margin - $width}] $pin_y] \
        [list [expr {[$macro xMax] - $pin_x}] [expr {[$macro xMax] + $margin}] $pin_y]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
    } else {
      lassign [$load_inst getLocation] x y
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    lappend moved $inst
  }
  utl::info FLW 958 "Tie cells moved to their load: [llength $moved]."
  return $moved
}
