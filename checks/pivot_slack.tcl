# ----------------------------------------------------------------------
# pivot_slack.tcl
# Slack reserve from the pivot to the normalizer
# ----------------------------------------------------------------------

set project_root [file dirname [file dirname [file normalize [info script]]]]
set odb_file     $::env(PIVOT_ODB)
set spef_file    $::env(PIVOT_SPEF)
set reserve_ns   $::env(PIVOT_RESERVE_NS)

set stdcell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_macros  {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

proc verdict {ok detail} {
  puts [format "%s  pivot_slack  %s" [expr {$ok ? "PASS" : "FAIL"}] $detail]
  exit [expr {$ok ? 0 : 1}]
}

# ======================================================================
# Slow corner, functional mode
# ======================================================================

foreach file [list $odb_file $spef_file] {
  if {$file ne "" && ![file exists $file]} {
    verdict 0 "no $file"
  }
}

read_liberty $stdcell_libs/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
  read_liberty $sram_libs/${macro}_slow_1p08V_125C.lib
}
read_db $odb_file

# An empty SPEF name is for work on a placed database, with ideal clocks
if {$spef_file eq ""} {
  read_sdc $project_root/constraints/clogher_odm.func.sdc
  source $project_root/flow/set_rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
} else {
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/clogher_odm.func.sdc
  set_propagated_clock [all_clocks]

  # The nominal extraction is read with the slow corner's capacitance
  # spread of 1.12, as sign-off reads it.
  set in [open $spef_file r]
  set text [read $in]
  close $in
  set scaled [file join $::env(PIVOT_WORK) slow.spef]
  set out [open $scaled w]
  puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT 1.12 PF"] $text]
  close $out
  read_spef $scaled
  set parasitics "[file tail $spef_file] x 1.12, propagated clocks"
}

# ======================================================================
# Registers
# ======================================================================

# D_k is the register u_ldl.pivot[15:0]. pivot_next, pivot_out and
# pivot_valid share the prefix and are left out by the bit index.
proc registers {pattern name_rule} {
  set found {}
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" $pattern] {
    if {[regexp $name_rule [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set pivot      [registers {u_ldl.pivot*} {^u_ldl\.pivot\[[0-9]+\]}]
set magnitude  [registers {u_ldl.magnitude*} {^u_ldl\.magnitude\[[0-9]+\]}]
set negative   [registers {u_ldl.negative*} {^u_ldl\.negative\$}]
set shift      [registers {u_ldl.norm_shift*} {^u_ldl\.norm_shift\[[0-9]+\]}]
set normalizer [concat $magnitude $negative $shift]
puts "Registers: pivot [llength $pivot], magnitude [llength $magnitude], negative [llength $negative], norm_shift [llength $shift]"
if {[llength $pivot] != 16 || ![llength $magnitude] || ![llength $negative] || ![llength $shift]} {
  verdict 0 "pivot or normalizer registers missing: pivot [llength $pivot] of 16, magnitude [llength $magnitude], negative [llength $negative], norm_shift [llength $shift]"
}

# ======================================================================
# Worst path
# ======================================================================

# Path properties are read before report_checks, which frees them
set paths [find_timing_paths -from $pivot -to $normalizer -path_delay max -group_path_count 1]
if {![llength $paths]} {
  verdict 0 "no timed path from the pivot to the normalizer"
}
set path  [lindex $paths 0]
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end   [get_full_name [get_property $path endpoint]]

report_checks -from $pivot -to $normalizer -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3

verdict [expr {$slack >= $reserve_ns}] \
  [format "worst slack %.3f ns against a reserve of %.1f ns, %s to %s, slow corner, %s" $slack $reserve_ns $start $end $parasitics]
