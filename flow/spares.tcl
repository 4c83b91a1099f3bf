# ----------------------------------------------------------------------
# spares.tcl
# Spare clusters on a grid and the guard group
# ----------------------------------------------------------------------

set ::db    [ord::get_db]
set block [ord::get_db_block]
set ::core  [$block getCoreArea]
set ::row_height [ord::microns_to_dbu 3.78]
set ::site_width [ord::microns_to_dbu 0.48]

# Cells of one cluster, left to right along a row. A new A1 net that
# runs long into a gate input can break the antenna rule, and a
# metal-only change can mend that only with a diode placed in A0 (a1_02:
# a touched net of 516 um into a gate 1.1 mm from the guard group). Each
# cluster holds one, tied low until used.
set ::cluster_cells {
  flop   sg13g2_sdfrbpq_1
  mux0   sg13g2_mux2_1
  mux1   sg13g2_mux2_1
  nand   sg13g2_nand2_1
  nor    sg13g2_nor2_1
  inv    sg13g2_inv_1
  aoi    sg13g2_a21oi_1
  diode0 sg13g2_antennanp
}

# ======================================================================
# Nets the spares share
# ======================================================================

set ::clock_net  [[$block findBTerm core_clk] getNet]
set ::enable_net [[$block findBTerm scan_en] getNet]

proc anchor_insts {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 930 "Spares: no instance matches $pattern."
  }
  return $found
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Only the STATUS cluster's flop resets with the core, for a sticky bit
# in A1. Grid flops keep RESET_B tied high: on the core reset they would
# add 400 far-flung recovery endpoints to the reset tree.
set status_insts [anchor_insts $block $::env(SPARE_STATUS_REGISTER)]
set ::reset_net "NULL"
foreach inst $status_insts {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set ::reset_net [$iterm getNet]
    break
  }
}
if {$::reset_net eq "NULL"} {
  utl::error FLW 931 "Spares: $::env(SPARE_STATUS_REGISTER) has no reset net."
}

# ======================================================================
# Cell creation
# ======================================================================

# Place a list of new cells side by side from (x, y), snapped to rows
proc place_row {block insts x y} {
  set row [expr {([$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height)}]
  set x   [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
  foreach inst $insts {
    $inst setLocation $x $row
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

# Tie every listed input low, at most eight inputs per tie cell
proc tie_low {block prefix iterms} {
  set ties {}
  set index 0
  foreach iterm $iterms {
    if {$index % 8 == 0} {
      set tie [odb::dbInst_create $block [$::db findMaster sg13g2_tielo] "${prefix}_tie[expr {$index / 8}]"]
      set net [odb::dbNet_create $block "${prefix}_low[expr {$index / 8}]"]
      [$tie findITerm L_LO] connect $net
      lappend ties $tie
    }
    $iterm connect $net
    incr index
  }
  return $ties
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc make_cluster {block prefix x y reset {added {}}} {
  set insts {}
  set loose {}
  set extra {}
  foreach {role master} [concat $::cluster_cells $added] {
    set inst [odb::dbInst_create $block [$::db findMaster $master] "${prefix}_$role"]
    if {$role eq "flop"} {
      [$inst findITerm CLK] connect $::clock_net
      [$inst findITerm SCE] connect $::enable_net
      lappend loose [$inst findITerm D]
      if {$reset} {
        [$inst findITerm RESET_B] connect $::reset_net
      } else {
        set high [odb::dbInst_create $block [$::db findMaster sg13g2_tiehi] "${prefix}_tie_high"]
        set net [odb::dbNet_create $block "${prefix}_high"]
        [$high findITerm L_HI] connect $net
        [$inst findITerm RESET_B] connect $net
        lappend extra $high
      }
    } else {
      lappend loose {*}[input_iterms $inst]
    }
    lappend insts $inst
  }
  lappend insts {*}[tie_low $block $prefix $loose] {*}$extra

  # Gates and ties stay as placed, the flop stays free for the clock tree
  foreach inst [lrange $insts 1 end] {
    $inst setDoNotTouch 1
  }

  # Flop on one row and gates on the next, both centred on the point
  set flop [lindex $insts 0]
  set gates [lrange $insts 1 end]
  set gate_width 0
  foreach inst $gates {
    incr gate_width [[$inst getMaster] getWidth]
  }
  place_row $block [list $flop] [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
  place_row $block $gates [expr {$x - $gate_width / 2}] [expr {$y + $::row_height}]
  return $flop
}

# ======================================================================
# Grid clusters
# ======================================================================

set ::keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend ::keep_outs [$blockage getBBox]
  }
}

# A cluster spans about 24 um by two rows around its point
proc blocked {x y} {
  set half [ord::microns_to_dbu 12]
  set top  [expr {$y + 2 * $::row_height}]
  if {$x - $half < [$::core xMin] || $x + $half > [$::core xMax] || $y < [$::core yMin] || $top > [$::core yMax]} {
    return 1
  }
  foreach box $::keep_outs {
    if {$x + $half >= [$box xMin] && $x - $half <= [$box xMax] && $top >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The grid is stretched to a whole number of pitches across the core,
# with the outer clusters a third of a pitch from the edges, so the core
# corners keep a margin for the legalizer's moves. A grid point inside a
# keep-out moves to the nearest free point up to half a pitch away, so
# rows beside an SRAM stay covered.
set pitch    [ord::microns_to_dbu $::env(SPARE_GRID_UM)]
set columns  [expr {int(ceil(double([$::core dx]) / $pitch))}]
set rows     [expr {int(ceil(double([$::core dy]) / $pitch))}]
set edge_x   [expr {[$::core dx] / $columns / 3}]
set edge_y   [expr {[$::core dy] / $rows / 3}]
set pitch_x  [expr {([$::core dx] - 2 * $edge_x) / ($columns - 1)}]
set pitch_y  [expr {([$::core dy] - 2 * $edge_y) / ($rows - 1)}]
set step     [ord::microns_to_dbu 4]
set clusters 0
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$::core xMin] + $edge_x + $column * $pitch_x}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$::core yMin] + $edge_y + $row * $pitch_y}]
    set spot {}
    for {set shift 0} {$shift <= $pitch / 2 && ![llength $spot]} {incr shift $step} {
      foreach {dx dy} [list 0 [expr {-$shift}] 0 $shift [expr {-$shift}] 0 $shift 0] {
        if {![blocked [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set spot [list [expr {$x + $dx}] [expr {$y + $dy}]]
          break
        }
      }
    }
    if {[llength $spot]} {
      make_cluster $block [format "spare_c%02d_r%02d" $column $row] {*}$spot 0
      incr clusters
    }
  }
}

# ======================================================================
# Guard group and STATUS cluster
# ======================================================================

# Sixteen muxes, twelve gates and four antenna diodes packed in four rows
# over the pivot register
lassign [centroid [anchor_insts $block $::env(SPARE_GUARD_REGISTER)]] guard_x guard_y
set guard_masters {}
for {set i 0} {$i < 16} {incr i} {
  lappend guard_masters [format "mux%02d" $i] sg13g2_mux2_1
}
foreach {role master} {nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand3 sg13g2_nand2_1
                       nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor3 sg13g2_nor2_1
                       inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 aoi0 sg13g2_a21oi_1 aoi1 sg13g2_a21oi_1
                       diode0 sg13g2_antennanp diode1 sg13g2_antennanp
                       diode2 sg13g2_antennanp diode3 sg13g2_antennanp} {
  lappend guard_masters $role $master
}
set guard_insts {}
set guard_inputs {}
foreach {role master} $guard_masters {
  set inst [odb::dbInst_create $block [$::db findMaster $master] "spare_guard_$role"]
  lappend guard_insts $inst
  lappend guard_inputs {*}[input_iterms $inst]
}
lappend guard_insts {*}[tie_low $block spare_guard $guard_inputs]
foreach inst $guard_insts {
  $inst setDoNotTouch 1
}
set per_row [expr {([llength $guard_insts] + 3) / 4}]
for {set line 0} {$line < 4} {incr line} {
  set slice [lrange $guard_insts [expr {$line * $per_row}] [expr {($line + 1) * $per_row - 1}]]
  place_row $block $slice [expr {$guard_x - [ord::microns_to_dbu 18]}] [expr {$guard_y + ($line - 2) * $::row_height}]
}

lassign [centroid $status_insts] status_x status_y
make_cluster $block spare_status [expr {$status_x + [ord::microns_to_dbu 5]}] $status_y 1 \
  {diode1 sg13g2_antennanp}
incr clusters

utl::info FLW 932 "Spares: $clusters clusters and a guard group of [llength $guard_insts] cells."
