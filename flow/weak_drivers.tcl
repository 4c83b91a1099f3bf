# ----------------------------------------------------------------------
# weak_drivers.tcl
# Buffers pulled to single-strength drivers on failing paths
# ----------------------------------------------------------------------

# Sizing cannot help a gate that the library has in one strength only,
# and the resizer's rebuffering fails on routed nets (RSZ-0075). In
# route_14 the worst path had an o21ai_1 driving 240 um of wire (73 fF,
# 0.93 ns and a 1.1 ns slew) to a buf_4. On each path under the margin,
# a buffer that is the only load of such a gate and lies over the
# distance from it is moved to the gate, so the stronger cell drives the
# wire. The legalizer then takes it to the nearest free site. A buffer
# at its largest size is left out as a driver: pulling its load to it
# only stacks a repeater chain in one place. A buffer across an edge bank
# from its driver stays, since the net it drives would then cross the
# bank instead (flow/bank_sides.tcl, recorded by the caller).
proc pull_buffers_to_weak_drivers {margin_ns distance_um path_count} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {$distance_um * $dbu}]
  set moved [dict create]

  foreach path_end [find_timing_paths -path_delay max -slack_max $margin_ns \
                      -group_path_count $path_count -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $previous direction] eq "output" &&
          [get_property $pin direction] eq "input"} {
        set driver [sta::sta_to_db_pin $previous]
        set load   [sta::sta_to_db_pin $pin]
        if {$driver ne "NULL" && $load ne "NULL"} {
          set driver_inst [$driver getInst]
          set load_inst   [$load getInst]
          set net         [$driver getNet]
          set driver_master [[$driver_inst getMaster] getName]
          if {[next_drive_cell $driver_master] eq "" && ![string match sg13g2_buf_* $driver_master] &&
              [string match sg13g2_buf_* [[$load_inst getMaster] getName]] &&
              [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 &&
              [$load_inst getPlacementStatus] eq "PLACED" && ![$load_inst isDoNotTouch] &&
              ![dict exists $moved [$load_inst getName]]} {
            lassign [$driver_inst getLocation] driver_x driver_y
            lassign [$load_inst getLocation] load_x load_y
            set same_side 1
            foreach column [list [bank_column $driver_x] [bank_column $load_x]] {
              if {[bank_slot $column $driver_y] != [bank_slot $column $load_y]} {
                set same_side 0
              }
            }
            if {$same_side && abs($driver_x - $load_x) + abs($driver_y - $load_y) > $limit} {
              $load_inst setLocation $driver_x $driver_y
              dict set moved [$load_inst getName] 1
              utl::info FLW 987 "[$load_inst getName] moved to its driver [$driver_inst getName],\
                [format %.1f [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]] um."
            }
          }
        }
      }
      set previous $pin
    }
  }
  utl::info FLW 988 "Buffers moved to single-strength drivers: [dict size $moved]."
  return [dict size $moved]
}
