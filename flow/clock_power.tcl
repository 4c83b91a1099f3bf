# ----------------------------------------------------------------------
# clock_power.tcl
# Clock power by group on a placed database
# ----------------------------------------------------------------------

# The estimate times every clock at full activity, gated clocks too, and
# every data net at none, so it compares trees and leaves the workload's
# activity to the sign-off power. Typical corner, placement parasitics.
set lib_dir  $::env(PLATFORM_DIR)/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/clogher_odm.func.sdc
set ::env(CORNERS) ""
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_power_activity -global -activity 0.0 -duty 0.5
set_power_activity -input -activity 0.0 -duty 0.5
report_power -digits 3

# Groups by cell and name
proc power_group {inst} {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match *lgcp* $master]} {
    return clock_gate
  }
  if {[string match clkload* $name]} {
    return clock_dummy_load
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return "clock_$master"
      }
    }
  }
  if {[string match *dfr* $master]} {
    return [expr {[string match spare_* $name] ? "spare_flop" : "flop"}]
  }
  return other
}

set power [dict create]
set cells [dict create]
foreach inst [get_cells *] {
  set group [power_group [sta::sta_to_db_inst $inst]]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  dict incr cells $group
  if {![dict exists $power $group]} {
    dict set power $group {0.0 0.0 0.0}
  }
  lassign [dict get $power $group] sum_internal sum_switching sum_leakage
  dict set power $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}]]
}

set tree 0.0
puts [format "%-24s %7s %10s %10s %10s %10s" group cells internal switching leakage mW]
foreach group [lsort [dict keys $power]] {
  lassign [dict get $power $group] internal switching leakage
  set total [expr {1e3 * ($internal + $switching + $leakage)}]
  if {[string match clock_* $group]} {
    set tree [expr {$tree + $total}]
  }
  puts [format "%-24s %7d %10.3f %10.3f %10.4f %10.3f" $group [dict get $cells $group] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $total]
}
puts [format "clock tree total %.3f mW" $tree]

# Clock-pin slew at the typical corner
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock-pin slew, typical: %.3f ns at %s" $worst $worst_pin]
