# ----------------------------------------------------------------------
# clock_sinks.tcl
# Leaf buffers for registers left on branch nets
# ----------------------------------------------------------------------

# The tree builder hangs a few registers, mostly spare flops, straight on
# a branch net that also feeds four or five leaf buffers across 100 um or
# more, and their clock pins see up to 237 ps of slew at the typical
# corner (route_04). Each such register whose clock slew at the slow
# corner is over CLOCK_SINK_SLEW_NS gets a leaf buffer of its own beside
# it. Registers with a sharp edge stay on the branch, because the extra
# stage put link registers 0.11 ns behind the mean latency that the port
# budgets follow (route_06).
#
# Spare flops on a branch net get a small leaf buffer whatever their
# estimated slew. They have no port budget, and route_08 routed a branch
# net with two spare flops 300 um from its driver in 338 fF of wire: 386 ps
# at their clock pins at the typical corner, where the slow-corner estimate
# after the tree had read at most 100 ps.
set leaf_count  0
set spare_count 0
set sharp_count 0
set slew_limit  $::env(CLOCK_SINK_SLEW_NS)
set branch_nets [dict create]

foreach pin [all_registers -clock_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set name [$net getName]
  if {![dict exists $branch_nets $name]} {
    set feeds_buffer 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set feeds_buffer 1
      }
    }
    dict set branch_nets $name $feeds_buffer
  }
  if {![dict get $branch_nets $name]} {
    continue
  }

  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set spare [string match spare_* [$inst getName]]
  if {!$spare && [get_property $pin slew_max] <= $slew_limit} {
    incr sharp_count
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell [expr {$spare ? "sg13g2_buf_2" : "sg13g2_buf_8"}] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sink_$leaf_count -net_name clknet_sink_$leaf_count
  incr leaf_count
  incr spare_count $spare
}

utl::info FLW 951 "Registers moved from branch nets to leaf buffers of their own: $leaf_count ($spare_count spare flops), left on branch nets with a sharp edge: $sharp_count."
