# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of one revision, one task a session
# ----------------------------------------------------------------------

# VIEW_TASK is sdc (of VIEW_MODE), corner (VIEW_CORNER) or layout. The Liberty of each corner is
# written in a session with that corner alone, because with several
# loaded the fast view takes the slow clock-to-output.
set results $::env(VIEW_RESULTS)
set out     $::env(VIEW_OUT)
set task    $::env(VIEW_TASK)
set corner  [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]

set lib_dir  $::env(PLATFORM_DIR)/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   1.00}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_files $corner] cell_lib sram_corner scale

read_liberty $lib_dir/$cell_lib.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner.lib
}
read_db $results/6_final.odb

# ======================================================================
# Constraints that stand alone
# ======================================================================

# The project's SDC places the port budgets at the built tree's mean
# arrival by procedures of its own. Written out once read, it names the
# reference pins and needs nothing else.
if {$task eq "sdc"} {
  set ::clock_tree_built 1
  set mode $::env(VIEW_MODE)
  read_sdc $::env(PROJECT_ROOT)/constraints/clogher_odm.$mode.sdc
  write_sdc -no_timestamp $out/clogher_odm.$mode.sdc
  exit
}

# ======================================================================
# Parasitics and timing model of one corner
# ======================================================================

# The nominal extraction carries the corner's capacitance spread in its
# unit line, as the sign-off corners do.
if {$task eq "corner"} {
  set in [open $results/6_final.spef r]
  set text [read $in]
  close $in
  set spef $out/clogher_odm_$corner.spef
  set stream [open $spef w]
  puts -nonewline $stream [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $stream

  # The model leaves the clock ports undriven, so the integrator's tree
  # drives them, and no port driver is counted into every arc.
  set sdc_in [open $out/clogher_odm.func.sdc r]
  set sdc_out [open $out/model.$corner.sdc w]
  foreach line [split [read $sdc_in] \n] {
    if {[string match set_driving_cell* $line] && [regexp {get_ports \{?(core_clk|hclk)\}?\]} $line]} {
      continue
    }
    puts $sdc_out $line
  }
  close $sdc_in
  close $sdc_out

  read_sdc $out/model.$corner.sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name clogher_odm_$corner -cell_name clogher_odm $out/clogher_odm_$corner.lib
  file delete $out/model.$corner.sdc
  exit
}

# ======================================================================
# Abstract, netlists
# ======================================================================

if {$task eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/clogher_odm.lef
  write_verilog $out/clogher_odm.v
  write_verilog -include_pwr_gnd $out/clogher_odm.pg.v
  file copy -force $results/6_final.gds $out/clogher_odm.gds
  exit
}

utl::error FLW 970 "Views: unknown task $task."
