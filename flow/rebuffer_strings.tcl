# ----------------------------------------------------------------------
# rebuffer_strings.tcl
# Removal of rebuffer strings left by setup repair
# ----------------------------------------------------------------------

# The repair can string dozens of rebuffer cells in series on one net,
# all at one place, and then fail on the path through them. Strings of
# three or more are removed, and the caller sizes the cells once more
# without new buffers.
proc rebuffer_load {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
    return ""
  }
  return [[lindex $loads 0] getName]
}

proc remove_rebuffer_strings {} {
  set next_buffer [dict create]
  set fed_buffers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      set load [rebuffer_load $inst]
      if {$load ne ""} {
        dict set next_buffer [$inst getName] $load
        dict set fed_buffers $load 1
      }
    }
  }

  set string_buffers {}
  set strings 0
  dict for {first load} $next_buffer {
    if {[dict exists $fed_buffers $first]} {
      continue
    }
    set chain [list $first]
    while {[dict exists $next_buffer [lindex $chain end]]} {
      lappend chain [dict get $next_buffer [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend string_buffers {*}$chain
      incr strings
    }
  }
  utl::info FLW 933 "[llength $string_buffers] rebuffer cells in $strings strings."

  # Wires of a routed design are taken off first, because the merged net
  # would keep pieces that reach no pin (GRT-0703).
  foreach name $string_buffers {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # remove_buffers with no argument would strip every buffer
  if {[llength $string_buffers] > 0} {
    remove_buffers {*}$string_buffers
  }
  return [llength $string_buffers]
}
