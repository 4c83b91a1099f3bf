# ----------------------------------------------------------------------
# timing.tcl
# Placed timing by mode and corner
# ----------------------------------------------------------------------

set project_root [file dirname [file dirname [file normalize [info script]]]]
set results $project_root/build/flow/results/ihp-sg13g2/clogher_odm/base
set stdcell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]

# Corners
define_corners slow fast
read_liberty -corner slow $stdcell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_libs/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_libs/${macro}_fast_1p32V_m55C.lib
}

# Design and constraints
read_db $results/3_place.odb
read_sdc $project_root/constraints/clogher_odm.$mode.sdc
set ::env(CORNERS) {slow fast}
source $project_root/flow/set_rc.tcl
estimate_parasitics -placement

# Reports
foreach group {core_clk hclk asynchronous} {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay max -corner slow -path_group $group -fields {fanout cap slew} -digits 3
}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
check_setup -verbose
