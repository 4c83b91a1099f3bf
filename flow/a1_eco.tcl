# ----------------------------------------------------------------------
# a1_eco.tcl
# Revision A1 pivot guard and sticky bit on spares
# ----------------------------------------------------------------------

set flow_dir    [file dirname [file normalize [info script]]]
set start_odb   $::env(A1_START_ODB)
set start_sdc   $::env(A1_START_SDC)
set start_guide $::env(A1_START_GUIDES)
set results_dir $::env(A1_RESULTS_DIR)
set reports_dir $::env(A1_REPORTS_DIR)

foreach file [list $start_odb $start_sdc $start_guide] {
  if {![file exists $file]} {
    utl::error FLW 990 "A1 ECO: no $file."
  }
}
file mkdir $results_dir $reports_dir

read_db $start_odb
set block [ord::get_db_block]

# ======================================================================
# Netlist queries
# ======================================================================

set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The one register whose name matches, as in u_ldl.pivot[3]$_DFFE_PP_
proc register {pattern} {
  set found {}
  dict for {name inst} $::insts_by_name {
    if {[string match $pattern $name] && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 991 "A1 ECO: [llength $found] registers match $pattern."
  }
  return [lindex $found 0]
}

proc instance {name} {
  if {![dict exists $::insts_by_name $name]} {
    utl::error FLW 992 "A1 ECO: no instance $name."
  }
  return [dict get $::insts_by_name $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 993 "A1 ECO: [plain_name $inst]/$pin has no net."
  }
  return [$iterm getNet]
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}}]
}

# Clock and reset pins count as inputs too
proc is_input {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[is_output $iterm] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[is_input $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# A net stands at its driver, or amid its pins while it has none
proc net_centre {net} {
  set source [driver $net]
  if {$source ne "NULL"} {
    return [centre $source]
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    incr x $px
    incr y $py
    incr count
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# Register classes reached from a pin through logic: name without bit and
# suffix, plus the pin, so that scan inputs stand apart (u_ldl.magnitude/D)
proc endpoints {iterm} {
  set start [$iterm getInst]
  if {[is_register $start] || [[$start getMaster] isBlock]} {
    regsub {(\[[0-9]+\])?\$.*$} [plain_name $start] {} class
    return [list "$class/[[$iterm getMTerm] getName]"]
  }
  set found [dict create]
  set todo [list $start]
  set seen [dict create]
  while {[llength $todo]} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [sinks $net] {
      set load [$sink getInst]
      if {[is_register $load] || [[$load getMaster] isBlock]} {
        regsub {(\[[0-9]+\])?\$.*$} [plain_name $load] {} class
        dict set found "$class/[[$sink getMTerm] getName]" 1
      } else {
        lappend todo $load
      }
    }
  }
  return [dict keys $found]
}

set normalizer_ends {u_ldl.magnitude/D u_ldl.negative/D u_ldl.norm_shift/D}

# guarded: reaches the normalizer only; raw: never; mixed: both
proc sink_side {iterm} {
  set ends [endpoints $iterm]
  set normal 0
  set other 0
  foreach end $ends {
    if {$end in $::normalizer_ends} {
      incr normal
    } else {
      incr other
    }
  }
  if {$normal && $other} {
    return mixed
  }
  return [expr {$normal ? "guarded" : "raw"}]
}

# ======================================================================
# Edits
# ======================================================================

set touched_nets [dict create]
set used_spares  [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 994 "A1 ECO: [plain_name $inst] has no pin $pin."
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
  if {[string match spare_* [plain_name $inst]]} {
    dict set ::used_spares [plain_name $inst] [[$inst getMaster] getName]
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 995 "A1 ECO: net $name exists already."
  }
  return [odb::dbNet_create $::block $name]
}

# Spare output onto a new net, inputs as pin-net pairs
proc spare_gate {inst output_name inputs} {
  set net [new_net $output_name]
  foreach iterm [$inst getITerms] {
    if {[is_output $iterm]} {
      connect $inst [[$iterm getMTerm] getName] $net
    }
  }
  foreach {pin input} $inputs {
    connect $inst $pin $input
  }
  return $net
}

# Nearest free spare gate of one of the masters to a point, from the
# guard group first and from the grid clusters once the group runs short
set spare_gates [dict create guard {} grid {}]
dict for {name inst} $insts_by_name {
  if {[regexp {^spare_guard_(mux|nand|nor|inv|aoi)} $name]} {
    dict lappend spare_gates guard $inst
  } elseif {[regexp {^spare_c[0-9]+_r[0-9]+_(mux|nand|nor|inv|aoi)} $name]} {
    dict lappend spare_gates grid $inst
  }
}

# The sixteen guard muxes are kept for the guarded pivot bits
for {set bit 0} {$bit < 16} {incr bit} {
  dict set used_spares [format spare_guard_mux%02d $bit] sg13g2_mux2_1
}

proc take_spare {masters point} {
  foreach pool {guard grid} {
    set best "NULL"
    set best_distance 1e18
    foreach inst [dict get $::spare_gates $pool] {
      if {[dict exists $::used_spares [plain_name $inst]] || [[$inst getMaster] getName] ni $masters} {
        continue
      }
      set d [distance [centre $inst] $point]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best ne "NULL"} {
      dict set ::used_spares [plain_name $best] [[$best getMaster] getName]
      return $best
    }
  }
  utl::error FLW 996 "A1 ECO: no free spare of $masters."
}

proc midpoint {nets} {
  set x 0
  set y 0
  foreach net $nets {
    lassign [net_centre $net] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# Two-input NOR, from a nor2 or from an a21oi with A1 and A2 joined
proc nor_gate {name a b} {
  set inst [take_spare {sg13g2_nor2_1 sg13g2_a21oi_1} [midpoint [list $a $b]]]
  if {[[$inst getMaster] getName] eq "sg13g2_nor2_1"} {
    return [spare_gate $inst $name [list A $a B $b]]
  }
  return [spare_gate $inst $name [list A1 $a A2 $a B1 $b]]
}

proc nand_gate {name a b} {
  set inst [take_spare sg13g2_nand2_1 [midpoint [list $a $b]]]
  return [spare_gate $inst $name [list A $a B $b]]
}

proc inverter {name a} {
  set inst [take_spare sg13g2_inv_1 [net_centre $a]]
  return [spare_gate $inst $name [list A $a]]
}

# ======================================================================
# Start state
# ======================================================================

proc placement_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc check_placement {start when} {
  set now [placement_state]
  set changed {}
  dict for {name record} $start {
    if {![dict exists $now $name] || [dict get $now $name] ne $record} {
      lappend changed $name
    }
  }
  if {[dict size $now] != [dict size $start] || [llength $changed]} {
    utl::error FLW 997 "A1 ECO: $when, [dict size $now] instances against [dict size $start], changed or removed: [lrange $changed 0 9]."
  }
  utl::info FLW 998 "A1 ECO: $when, [dict size $now] instances, masters, locations and orientations as at the start."
}

set start_state [placement_state]

# Antenna violations of A0, which A1 does not charge to itself
check_antennas -report_file $reports_dir/a0_antennas.log
set start_antennas {}
set handle [open $reports_dir/a0_antennas.log]
foreach line [split [read $handle] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    lappend start_antennas $name
  }
}
close $handle

# The router needs the layers and capacities of the flow, and A0's
# global routes, so that the new routes are laid against A0's congestion.
source $flow_dir/fastroute.tcl
source $flow_dir/routed_settings.tcl
source $flow_dir/guides.tcl
set live_guide $results_dir/a0_live.guide
live_guides $start_guide $live_guide
read_guides $live_guide
global_route -start_incremental

# ======================================================================
# Pivot, held value and the pivot strobe
# ======================================================================

set pivot_q {}
set held_q  {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend pivot_q [pin_net [register "u_ldl.pivot\\\[$bit\\\]*"] Q]
}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend held_q [pin_net [register "u_ldl.reg_held\\\[$bit\\\]*"] Q]
}

# REG is 15 bits, so synthesis drops the top held bit and its mux input
# stays on the tie.
set held_top {}
dict for {name inst} $insts_by_name {
  if {[string match {u_ldl.reg_held\[15\]*} $name] && [is_register $inst]} {
    lappend held_top $inst
  }
}
if {[llength $held_top]} {
  lappend held_q [pin_net [lindex $held_top 0] Q]
}

# A0 keeps the strobe register, which has no load there. Where a
# database has lost it (route_05), a grid spare flop is rebuilt as the
# strobe: D from the pivot's load enable (factor cycle 2), the clock of
# the pivot register, and the core reset.
set strobe_registers {}
dict for {name inst} $insts_by_name {
  if {[string match {u_ldl.pivot_valid*} $name] && [is_register $inst]} {
    lappend strobe_registers $inst
  }
}

# Root of a buffer tree above a net
proc tree_root {net} {
  set source [driver $net]
  while {$source ne "NULL" && [is_buffer $source]} {
    set net [pin_net $source A]
    set source [driver $net]
  }
  return $net
}

# Nets of a buffer tree below a root
proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach sink [sinks [lindex $nets $index]] {
      set inst [$sink getInst]
      if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $nets
}

proc free_net_near {nets point} {
  set best "NULL"
  set best_distance 1e18
  foreach net $nets {
    if {[llength [sinks $net]] >= 8} {
      continue
    }
    set d [distance [net_centre $net] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 959 "A1 ECO: every net of the tree has eight loads."
  }
  return $best
}

if {[llength $strobe_registers]} {
  set strobe_q [pin_net [lindex $strobe_registers 0] Q]
} else {
  # The strobe takes the pivot's load enable, found from the hold gates:
  # each pivot bit's hold is a NOR of the bit and the load enable. Only a
  # database without the strobe register needs them, so a netlist that maps
  # the hold otherwise (route_10) is not searched.
  set enable_roots [dict create]
  for {set bit 0} {$bit < 15} {incr bit} {
    foreach sink [sinks [lindex $pivot_q $bit]] {
      set inst [$sink getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_nor2_1" && "u_ldl.pivot/D" in [endpoints $sink]} {
        set other [expr {[[$sink getMTerm] getName] eq "A" ? "B" : "A"}]
        dict set enable_roots [[tree_root [pin_net $inst $other]] getName] [tree_root [pin_net $inst $other]]
      }
    }
  }
  if {[dict size $enable_roots] != 1} {
    utl::error FLW 960 "A1 ECO: the pivot hold gates show [dict size $enable_roots] load enables."
  }
  set enable_nets [tree_nets [lindex [dict values $enable_roots] 0]]

  set pivot_clock   [pin_net [register {u_ldl.pivot\[0\]*}] CLK]
  regsub {^clknet_leaf_[0-9]+_} [$pivot_clock getName] {} clock_name
  set clock_leaves  {}
  foreach net [$block getNets] {
    if {[string match "clknet_leaf_*_$clock_name" [$net getName]] && [llength [sinks $net]] < 8} {
      lappend clock_leaves $net
    }
  }
  set reset_nets    [tree_nets [tree_root [pin_net [instance spare_status_flop] RESET_B]]]
  set guard_centre  [centre [instance spare_guard_mux00]]

  # Spare flop nearest to a clock leaf with room, counting the way to the guard
  set strobe "NULL"
  set best 1e18
  dict for {name inst} $insts_by_name {
    if {![regexp {^spare_c[0-9]+_r[0-9]+_flop$} $name]} {
      continue
    }
    foreach leaf $clock_leaves {
      set cost [expr {2 * [distance [centre $inst] [net_centre $leaf]] + [distance [centre $inst] $guard_centre]}]
      if {$cost < $best} {
        set best $cost
        set strobe $inst
        set strobe_leaf $leaf
      }
    }
  }
  if {$strobe eq "NULL"} {
    utl::error FLW 961 "A1 ECO: no clock leaf of $clock_name with room for the strobe."
  }
  set strobe_point [centre $strobe]
  connect $strobe CLK     $strobe_leaf
  connect $strobe RESET_B [free_net_near $reset_nets $strobe_point]
  connect $strobe D       [free_net_near $enable_nets $strobe_point]
  set strobe_q [pin_net $strobe Q]
  utl::info FLW 962 "A1 ECO: pivot strobe in [plain_name $strobe] on [$strobe_leaf getName]."
}

# ======================================================================
# Guard flag
# ======================================================================

# guard_fire = pivot_valid & (pivot[15] | pivot == 0), from the raw
# register outputs: the prefix-OR nets of A0 move behind the guard muxes,
# so they cannot serve the zero detect without a loop.
set pairs {}
for {set bit 0} {$bit < 14} {incr bit 2} {
  lappend pairs [nor_gate "a1_pivot_zero_pair$bit" [lindex $pivot_q $bit] [lindex $pivot_q [expr {$bit + 1}]]]
}
lappend pairs [inverter a1_pivot_zero_pair14 [lindex $pivot_q 14]]

set quads {}
foreach {a b} $pairs {
  lappend quads [nand_gate "a1_pivot_any[llength $quads]" $a $b]
}
set zero_low  [nor_gate a1_pivot_zero_low  [lindex $quads 0] [lindex $quads 1]]
set zero_high [nor_gate a1_pivot_zero_high [lindex $quads 2] [lindex $quads 3]]

# in_range = ~(pivot[15] | pivot == 0)
set in_range_gate [take_spare sg13g2_a21oi_1 [midpoint [list $zero_low $zero_high [lindex $pivot_q 15]]]]
set in_range [spare_gate $in_range_gate a1_pivot_in_range [list A1 $zero_low A2 $zero_high B1 [lindex $pivot_q 15]]]

# Guard muxes by side, eight selects each, so every copy of the flag stays
# within the fanout limit of 8.
set guard_muxes {}
for {set bit 0} {$bit < 16} {incr bit} {
  set inst [instance [format spare_guard_mux%02d $bit]]
  lappend guard_muxes [list $bit $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -integer -index 2 $guard_muxes]
set sides [list west [lrange $by_x 0 7] east [lrange $by_x 8 15]]

# A mux with S on the flag's inverse and A1 tied low is the AND
proc guard_copy {name point} {
  set inst [take_spare sg13g2_mux2_1 $point]
  return [spare_gate $inst $name [list S $::in_range A0 $::strobe_q]]
}

set guard_select [dict create]
foreach {side members} $sides {
  set x 0
  set y 0
  foreach member $members {
    lassign [centre [lindex $member 1]] px py
    incr x $px
    incr y $py
  }
  set copy [guard_copy "a1_guard_fire_$side" [list [expr {$x / 8}] [expr {$y / 8}]]]
  foreach member $members {
    dict set guard_select [lindex $member 0] $copy
  }
}
set status_guard [guard_copy a1_guard_fire_status [net_centre $in_range]]

# ======================================================================
# Guard muxes and the normalizer loads
# ======================================================================

# pivot_guarded[i] = guard_fire ? reg_held[i] : pivot[i]
set guarded {}
for {set bit 0} {$bit < 16} {incr bit} {
  set mux [instance [format spare_guard_mux%02d $bit]]
  set net [spare_gate $mux "a1_pivot_guarded\[$bit\]" [list S [dict get $guard_select $bit] A0 [lindex $pivot_q $bit]]]
  if {$bit < [llength $held_q]} {
    connect $mux A1 [lindex $held_q $bit]
  }
  lappend guarded $net
}

# Side of every sink below a buffer tree: guarded when any leaf reaches
# the normalizer, raw otherwise
proc tree_side {iterm} {
  set inst [$iterm getInst]
  if {![is_buffer $inst]} {
    return [sink_side $iterm]
  }
  set sides {}
  foreach sink [sinks [output_net $inst]] {
    lappend sides [tree_side $sink]
  }
  if {"guarded" in $sides || "mixed" in $sides} {
    return [expr {"raw" in $sides || "mixed" in $sides ? "mixed" : "guarded"}]
  }
  return raw
}

# A raw load that the ECO takes off an A0 buffer and hangs on the pivot
# register keeps a driver within reach: beyond RAW_REACH_UM from the
# register it is driven through the nearest free mux of the spare grid to
# the midpoint, whose select stays on its tie (low), so that it passes A0.
# On route_07's A1 a raw load of pivot[15] 1.37 mm east, hung on the
# register alone, put 350 fF on it.
set raw_reach [expr {400 * [$block getDbUnitsPerMicron]}]

proc take_grid_spare {master point} {
  set best "NULL"
  set best_distance 1e18
  foreach inst [dict get $::spare_gates grid] {
    if {[dict exists $::used_spares [plain_name $inst]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 999 "A1 ECO: no free spare $master in the grid."
  }
  dict set ::used_spares [plain_name $best] $master
  return $best
}

set raw_repeaters 0
proc hang_raw {inst pin bit} {
  set raw  [lindex $::pivot_q $bit]
  set home [centre [driver $raw]]
  set load [centre $inst]
  if {[distance $home $load] <= $::raw_reach} {
    connect $inst $pin $raw
    return
  }
  set middle [list [expr {([lindex $home 0] + [lindex $load 0]) / 2}] \
                   [expr {([lindex $home 1] + [lindex $load 1]) / 2}]]
  set repeater [take_grid_spare sg13g2_mux2_1 $middle]
  set net [spare_gate $repeater "a1_pivot_raw_repeat\[$bit\]_$::raw_repeaters" [list A0 $raw]]
  incr ::raw_repeaters
  connect $inst $pin $net
  utl::info FLW 984 "A1 ECO: [plain_name $inst]/$pin of pivot\[$bit\] driven through [plain_name $repeater]\
    ([format %.1f [expr {[distance $home $load] / double([$::block getDbUnitsPerMicron])}]] um from the register)."
}

# Move the sinks of a net that carries one side onto the net of the other,
# and give the raw loads of a shared inverter a spare inverter of their own
set shared_gates {}
proc split_loads {net carries bit} {
  set raw     [lindex $::pivot_q $bit]
  set guarded [lindex $::guarded $bit]
  foreach sink [sinks $net] {
    set inst [$sink getInst]
    set pin  [[$sink getMTerm] getName]
    if {$inst eq [instance [format spare_guard_mux%02d $bit]] || [string match spare_* [plain_name $inst]]} {
      continue
    }
    set side [tree_side $sink]
    if {[is_buffer $inst]} {
      set wanted [expr {$side eq "raw" ? "raw" : "guarded"}]
      if {$wanted ne $carries} {
        connect $inst $pin [expr {$wanted eq "raw" ? $raw : $guarded}]
      }
      split_loads [output_net $inst] $wanted $bit
      continue
    }
    if {$side eq "mixed"} {
      if {[[$inst getMaster] getName] ne "sg13g2_inv_1"} {
        utl::error FLW 963 "A1 ECO: [plain_name $inst] serves the normalizer and a raw load of pivot\[$bit\]."
      }
      lappend ::shared_gates [plain_name $inst]
      if {$carries ne "guarded"} {
        connect $inst $pin $guarded
      }
      set twin ""
      foreach load [sinks [output_net $inst]] {
        if {[sink_side $load] eq "raw"} {
          if {$twin eq ""} {
            set twin [inverter "a1_pivot_inverted\[$bit\]" $raw]
          }
          connect [$load getInst] [[$load getMTerm] getName] $twin
        }
      }
      continue
    }
    if {$side ne $carries} {
      if {$side eq "raw"} {
        hang_raw $inst $pin $bit
      } else {
        connect $inst $pin $guarded
      }
    }
  }
}

# Sinks are read before the split, because the mux and the zero detect
# already hang on the raw net
for {set bit 0} {$bit < 16} {incr bit} {
  split_loads [lindex $pivot_q $bit] raw $bit
}

# ======================================================================
# STATUS bit 2
# ======================================================================

# Clear term of the STATUS sticky bits: sticky[k] D is
# nand2b(A_N = set, B = o21ai(A1 = ~req_wdata[k], A2 = ~write_status, B1 = sticky[k])),
# so the A2 net that both bits share is ~write_status.
proc clear_term {register} {
  set gate [driver [pin_net $register D]]
  if {[[$gate getMaster] getName] ne "sg13g2_nand2b_1"} {
    utl::error FLW 964 "A1 ECO: [plain_name $register] D is not driven by a nand2b."
  }
  set clear [driver [pin_net $gate B]]
  if {[[$clear getMaster] getName] ne "sg13g2_o21ai_1" || [pin_net $clear B1] ne [pin_net $register Q]} {
    utl::error FLW 965 "A1 ECO: [plain_name $register] D has no o21ai hold term."
  }
  return [pin_net $clear A2]
}
set write_status_inverted [clear_term [register {u_csr.sticky\[0\]*}]]
if {[clear_term [register {u_csr.sticky\[1\]*}]] ne $write_status_inverted} {
  utl::error FLW 966 "A1 ECO: the STATUS sticky bits have different clear terms."
}

# ~write_status = nand2(select_status, write & access); the input whose
# cone holds no req_write register is the address decode.
proc cone_registers {net depth} {
  set found {}
  set source [driver $net]
  if {$source eq "NULL"} {
    return {}
  }
  if {[is_register $source]} {
    return [list [plain_name $source]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$source getITerms] {
    if {[is_input $iterm] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}
set decode [driver $write_status_inverted]
if {[[$decode getMaster] getName] ne "sg13g2_nand2_1"} {
  utl::error FLW 967 "A1 ECO: ~write_status is not a nand2."
}
set select_status "NULL"
foreach pin {A B} {
  set cone [cone_registers [pin_net $decode $pin] 8]
  if {[lsearch -glob $cone u_ahb_bridge.req_write*] < 0 && [lsearch -glob $cone u_ahb_bridge.req_addr*] >= 0} {
    set select_status [pin_net $decode $pin]
  }
}
if {$select_status eq "NULL"} {
  utl::error FLW 968 "A1 ECO: no select_status input on [plain_name $decode]."
}

set sticky2   [instance spare_status_flop]
set sticky2_q [pin_net $sticky2 Q]
set wdata2    [pin_net [register {u_ahb_bridge.req_wdata\[2\]*}] Q]

# sticky2_next = guard_fire | (sticky2 & ~(write_status & req_wdata[2]))
set clear_write    [spare_gate [instance spare_status_mux0] a1_sticky2_clear [list S $write_status_inverted A0 $wdata2]]
set clear_inverted [spare_gate [instance spare_status_inv] a1_sticky2_keep [list A $clear_write]]
set next_inverted  [spare_gate [instance spare_status_aoi] a1_sticky2_next_inverted [list A1 $sticky2_q A2 $clear_inverted B1 $status_guard]]
set next           [spare_gate [instance spare_status_nor] a1_sticky2_next [list A $next_inverted]]
connect $sticky2 D $next

# ack_rdata[2] D = a22oi(~Q, ~access, value term, access term). The value
# term that carries no access is muxed, so the hold pair stays as it was.
set ack    [register {u_csr.ack_rdata\[2\]*}]
set merge  [driver [pin_net $ack D]]
set merge_master [[$merge getMaster] getName]

# Another mapping gives D = o21ai(hold, ~value, nand2(hold, Q)): the OR
# input that the hold nand does not share carries ~value, which is ANDed
# with ~(select_status & sticky2) in the same way.
if {$merge_master eq "sg13g2_o21ai_1"} {
  set hold_gate [driver [pin_net $merge B1]]
  if {$hold_gate eq "NULL" || [[$hold_gate getMaster] getName] ne "sg13g2_nand2_1"
      || [plain_name $ack] ni [cone_registers [pin_net $merge B1] 1]} {
    utl::error FLW 973 "A1 ECO: ack_rdata\[2\] D has no nand2 hold term."
  }
  set hold_nets [list [pin_net $hold_gate A] [pin_net $hold_gate B]]
  set value_pin ""
  foreach pin {A1 A2} {
    if {[pin_net $merge $pin] ni $hold_nets} {
      set value_pin $pin
    }
  }
  if {$value_pin eq ""} {
    utl::error FLW 974 "A1 ECO: no value input on [plain_name $merge]."
  }
} elseif {$merge_master ne "sg13g2_a22oi_1"} {
  utl::error FLW 969 "A1 ECO: ack_rdata\[2\] D is driven by neither an a22oi nor an o21ai."
}
if {$merge_master eq "sg13g2_a22oi_1"} {
  set hold_pair {}
  foreach pair {{A1 A2} {B1 B2}} {
    foreach pin $pair {
      if {[plain_name $ack] in [cone_registers [pin_net $merge $pin] 2]} {
        set hold_pair $pair
      }
    }
  }
  set value_pair [expr {$hold_pair eq {A1 A2} ? {B1 B2} : {A1 A2}}]
  if {$hold_pair eq {}} {
    utl::error FLW 936 "A1 ECO: no hold term on [plain_name $merge]."
  }
  set access_registers {u_csr.req_last* u_csr.u_req_sync*}
  set value_pin ""
  foreach pin $value_pair {
    set cone [cone_registers [pin_net $merge $pin] 6]
    set qualified 0
    foreach pattern $access_registers {
      if {[lsearch -glob $cone $pattern] >= 0} {
        set qualified 1
      }
    }
    if {!$qualified} {
      set value_pin $pin
    }
  }
  if {$value_pin eq ""} {
    utl::error FLW 971 "A1 ECO: no unqualified value term on [plain_name $merge]."
  }
}

# The term is low when bit 2 reads 1, so it is ANDed with ~(select_status & sticky2)
set value_old   [pin_net $merge $value_pin]
set read_status [spare_gate [instance spare_status_nand] a1_status_read_inverted [list A $select_status B $sticky2_q]]
set value_new   [spare_gate [instance spare_status_mux1] a1_status_read_value [list S $read_status A1 $value_old]]
connect $merge $value_pin $value_new

# ======================================================================
# Routing of the touched nets
# ======================================================================

check_placement $start_state "after the edits"

set wire_count 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wire_count
  }
}
utl::info FLW 972 "A1 ECO: [dict size $touched_nets] touched nets, $wire_count wires removed, [dict size $used_spares] spares used, shared gates: [join $shared_gates {, }]."

# The nets that A0's global-route hook built have no guides, so the
# incremental route may end congested where A0's had none; the detailed
# route settles the touched nets there.
global_route -end_incremental -allow_congestion

set route_start [clock seconds]
set route_args [list -output_drc $reports_dir/a1_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ======================================================================
# Antenna repair in metal
# ======================================================================

# Nets whose wires break the antenna rule, from a check_antennas report
proc antenna_nets {report} {
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $handle
  return $nets
}

# Violations that A0 has already, on nets whose wires A1 keeps, are left
# to A0's own list.
proc new_antenna_nets {report} {
  check_antennas -report_file $report
  set found {}
  foreach name [antenna_nets $report] {
    if {$name ni $::start_antennas || [dict exists $::touched_nets $name]} {
      lappend found $name
    }
  }
  return $found
}

# Gate pins under a broken ratio, by net
proc antenna_pins {report} {
  set pins [dict create]
  set net  ""
  set pin  ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      if {![dict exists $pins $net] || $pin ni [dict get $pins $net]} {
        dict lappend pins $net $pin
      }
    }
  }
  close $handle
  return $pins
}

# Every spare cluster holds an antenna diode, tied low until used
set spare_diodes {}
dict for {name inst} $insts_by_name {
  if {[regexp {^spare_.*_diode[0-9]+$} $name]} {
    lappend spare_diodes $inst
  }
}

proc take_diode {point} {
  set best "NULL"
  set best_distance 1e18
  foreach inst $::spare_diodes {
    if {[dict exists $::used_spares [plain_name $inst]]} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 978 "A1 ECO: no free spare diode."
  }
  return [list $best [expr {$best_distance / 1000.0}]]
}

# A long run into a gate breaks the rule before the upper layers join it
# to its driver. The nearest free spare diode is joined to each gate pin
# that breaks it, and the net and the diode's tie net are routed again.
set diode_records {}
for {set round 1} {$round <= 2} {incr round} {
  set failing [new_antenna_nets $reports_dir/a1_antennas.log]
  if {![llength $failing]} {
    break
  }
  set pins [antenna_pins $reports_dir/a1_antennas.log]
  global_route -start_incremental
  set rerouted [dict create]
  foreach name $failing {
    set net [$block findNet $name]
    if {![dict exists $pins $name]} {
      utl::error FLW 979 "A1 ECO: no gate pin under a broken ratio on $name."
    }
    foreach pin [dict get $pins $name] {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set gate [$block findInst $inst_name]
      if {$gate eq "NULL"} {
        set gate [instance [string map {\\ {}} $inst_name]]
      }
      lassign [take_diode [centre $gate]] diode reach
      set tie [[$diode findITerm A] getNet]
      connect $diode A $net
      if {$tie ne "NULL"} {
        dict set rerouted [$tie getName] $tie
      }
      lappend diode_records "[plain_name $diode] on $name at $pin, [format %.1f $reach] um"
    }
    dict set rerouted $name $net
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  utl::info FLW 977 "A1 ECO: antenna round $round, [join $diode_records {; }]."
  detailed_route {*}$route_args
}
utl::info FLW 937 "A1 ECO: detailed route took [expr {[clock seconds] - $route_start}] s."

# ======================================================================
# Results
# ======================================================================

if {![file exists $reports_dir/a1_route_drc.rpt]} {
  utl::error FLW 975 "A1 ECO: detailed route wrote no violation report."
}
set handle [open $reports_dir/a1_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set new_antennas  [new_antenna_nets $reports_dir/a1_antennas.log]
set kept_antennas {}
foreach name [antenna_nets $reports_dir/a1_antennas.log] {
  if {$name ni $new_antennas} {
    lappend kept_antennas $name
  }
}
if {[llength $kept_antennas]} {
  utl::warn FLW 976 "A1 ECO: antenna violations as in A0 on untouched nets: [join $kept_antennas {, }]."
}
if {$violations || [llength $new_antennas]} {
  write_db $reports_dir/a1_failed.odb
  utl::error FLW 938 "A1 ECO: $violations routing violations, antenna violations on [join $new_antennas {, }]."
}
check_placement $start_state "after routing"

set handle [open $reports_dir/a1_touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched_nets]] \n]
close $handle
set handle [open $reports_dir/a1_spares.txt w]
dict for {name master} $used_spares {
  puts $handle "$name $master"
}
close $handle

write_db $results_dir/6_1_fill.odb
file copy -force $start_sdc $results_dir/6_1_fill.sdc
