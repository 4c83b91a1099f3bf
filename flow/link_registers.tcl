# ----------------------------------------------------------------------
# link_registers.tcl
# Link stages moved beside their edge pins
# ----------------------------------------------------------------------

# Global placement put both link stages in the west column (route_06: 258
# of 288 east-stage registers within 400 um of the west edge), so the
# east stage drove its output pin across the whole die and the tree
# reached the crowded corner through 0.4 ns leaf wires. The west stage is
# put beside its link_in pin and the east stage beside its link_out pin,
# each with the tie cell of its reset pin, and legalization takes them
# from there. They stand 40 um inside the core edge, clear of the spare
# clusters a third of a grid pitch from it: at 4 um they pushed the
# cluster at the east end of a bank strip away and left 69 um without a
# spare.
set block  [ord::get_db_block]
set inset  [ord::microns_to_dbu 40.0]
set core   [$block getCoreArea]
set moved  [dict create west 0 east 0]

# The port on a net and the buffers that timing-driven placement put
# between it and the register
proc port_of {net downstream {depth 0}} {
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    return [list $bterm]
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      continue
    }
    if {$downstream && [$iterm isInputSignal]} {
      set found [port_of [[$cell findITerm X] getNet] 1 [expr {$depth + 1}]]
    } elseif {!$downstream && [$iterm isOutputSignal]} {
      set found [port_of [[$cell findITerm A] getNet] 0 [expr {$depth + 1}]]
    } else {
      continue
    }
    if {[llength $found]} {
      return [linsert $found 1 $cell]
    }
  }
  return {}
}

foreach inst [$block getInsts] {
  if {![string match u_link.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }

  set port [port_of [[$inst findITerm D] getNet] 0]
  set side west
  if {![llength $port]} {
    set port [port_of [[$inst findITerm Q] getNet] 1]
    set side east
  }
  if {![llength $port]} {
    utl::error FLW 953 "Link registers: [$inst getName] has no link port on D or Q."
  }

  set buffers [lrange $port 1 end]
  lassign [[lindex $port 0] getFirstPinLocation] found pin_x pin_y
  set width [[$inst getMaster] getWidth]
  if {$side eq "west"} {
    set x [expr {[$core xMin] + $inset}]
  } else {
    set x [expr {[$core xMax] - $inset - $width}]
  }
  set y [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y
  foreach buffer $buffers {
    $buffer setLocation $x $y
  }
  dict incr moved $side

  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    foreach iterm [[$reset getNet] getITerms] {
      set tie [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        if {$side eq "west"} {
          $tie setLocation [expr {$x + $width}] $y
        } else {
          $tie setLocation [expr {$x - [[$tie getMaster] getWidth]}] $y
        }
      }
    }
  }
}

if {[dict get $moved west] != 144 || [dict get $moved east] != 144} {
  utl::error FLW 954 "Link registers: [dict get $moved west] west and [dict get $moved east] east stage registers found, 144 each expected."
}
utl::info FLW 955 "Link registers moved beside their pins: [dict get $moved west] west, [dict get $moved east] east."
