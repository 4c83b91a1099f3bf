# ----------------------------------------------------------------------
# a0_eco_lib.tcl
# Netlist queries, port clock report and routing checks of the A0 ECO
# ----------------------------------------------------------------------

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Registers reached from an input port, or reaching an output port,
# through logic; clock, scan enable and test mode ports and the reset
# and scan enable pins are not data.
proc port_registers {} {
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set todo {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getName] ni {core_clk hclk scan_en test_mode}
          && [$bterm getNet] ne "NULL"} {
        lappend todo [$bterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT"} {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {RESET_B SET_B SCE}} {
            continue
          }
        } elseif {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [plain_name $inst] $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" &&
              (($direction eq "INPUT" && [$other isOutputSignal]) ||
               ($direction eq "OUTPUT" && [$other isInputSignal]))} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# Mean clock arrival of the core_clk registers and the late port registers
proc late_ports {limit_ns label} {
  set sum 0.0
  set count 0
  set arrival [dict create]
  foreach reg [all_registers -clock core_clk -edge_triggered] {
    set pin [get_pins -quiet [get_full_name $reg]/CLK]
    if {$pin ne ""} {
      set time [get_property $pin arrival_max_rise]
      dict set arrival [get_full_name $reg] $time
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set late {}
  set worst 0.0
  set ports 0
  dict for {name inst} [port_registers] {
    if {![dict exists $arrival $name]} {
      continue
    }
    incr ports
    set delta [expr {[dict get $arrival $name] - $mean}]
    set worst [expr {max($worst, abs($delta))}]
    if {$delta > $limit_ns} {
      lappend late $inst
    }
  }
  utl::info FLW 809 [format "A0 ECO: %s, mean clock arrival %.3f ns over %d core_clk registers, %d port registers at most %.3f ns from it, %d more than %.2f ns late." \
    $label $mean $count $ports $worst [llength $late] $limit_ns]
  return $late
}

# The stage fails on a routing violation, an antenna violation or a net
# with a driver and a load but no wire.
proc eco_route_checks {drc_report label} {
  set block [ord::get_db_block]
  if {![file exists $drc_report]} {
    utl::error FLW 820 "A0 ECO: $label: detailed route wrote no violation report."
  }
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  set antennas [check_antennas]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {$violations || $antennas || [llength $unrouted]} {
    write_db [file rootname $drc_report]_failed.odb
    utl::error FLW 821 "A0 ECO: $label: $violations routing violations, $antennas antenna violations, [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]."
  }
  utl::info FLW 822 "A0 ECO: $label: no routing or antenna violation, every net with a driver and a load routed."
}
