# ----------------------------------------------------------------------
# sram_clock.tcl
# SRAM clock pins moved up the built tree
# ----------------------------------------------------------------------

# Every SRAM clock pin is moved to the clock net of its own branch whose
# arrival is closest to the registers' mean latency less the planned
# offset. The early clock meets most of the SRAM data hold requirement
# and gives the read path the same time back.

set offset_ns [expr {$::env(SRAM_CLOCK_OFFSET_PS) / 1000.0}]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]

proc tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc arrival_at {net} {
  set driver [driver_of $net]
  return [get_property [get_pins [$driver getName /]] arrival_max_rise]
}

# Mean register latency of core_clk
set latency_sum   0.0
set latency_count 0
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set latency_sum [expr {$latency_sum + $arrival}]
  incr latency_count
}
set mean_latency [expr {$latency_sum / $latency_count}]
set target [expr {$mean_latency - $offset_ns}]
puts [format "sram_clock: %d registers, mean latency %.3f ns, SRAM target %.3f ns" \
  $latency_count $mean_latency $target]

# Move each SRAM clock pin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Branch root: the first net above that no tree buffer drives
    set root $net
    while {1} {
      set driver [driver_of $root]
      if {$driver eq "" || ![tree_buffer [$driver getInst]]} {
        break
      }
      set input_net ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set input_net [$input getNet]
        }
      }
      set root $input_net
    }

    # Candidate nets of the branch
    set candidates [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach load [$current getITerms] {
        if {![$load isInputSignal] || ![tree_buffer [$load getInst]]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend candidates [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }

    # Nearest net within 0.25 ns before the target, with room under
    # the fanout limit of 8
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
      if {$candidate eq $net || [sink_count $candidate] > 7 || [driver_of $candidate] eq ""} {
        continue
      }
      set arrival [arrival_at $candidate]
      set early [expr {$target - $arrival}]
      if {$early < 0.0 || $early > 0.25} {
        continue
      }
      set driver [driver_of $candidate]
      lassign [$driver getAvgXY] found driver_x driver_y
      set cost [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      puts "sram_clock: [$iterm getName /] kept on [$net getName], no branch net near [format %.3f $target] ns"
      continue
    }

    set old_arrival [arrival_at $net]
    $iterm disconnect
    $iterm connect $best

    # The branch buffer is sized for its own loads, and the SRAM pin with
    # its wire of up to 260 um read 125 ps of slew at the typical corner
    # (cts_03), so the buffer that drives it is sized up to the root's.
    set best_driver [[driver_of $best] getInst]
    if {[[$best_driver getMaster] getName] ne $::env(CTS_ROOT_BUFFER)} {
      $best_driver swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
    }
    puts [format "sram_clock: %-24s %-28s -> %-28s %.3f -> %.3f ns, %.0f um" \
      [$iterm getName /] [$net getName] [$best getName] $old_arrival [arrival_at $best] \
      [expr {double($best_cost) / $dbu}]]
  }
}

# Tree buffers left without a load
set removed 1
set removed_count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
        if {$net eq "NULL" || [sink_count $net] == 0} {
          if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set removed 1
            incr removed_count
          }
        }
        break
      }
    }
  }
}
puts "sram_clock: $removed_count unloaded tree buffers removed"
