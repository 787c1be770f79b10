# ==============================================================================
# eco_route.tcl
# Detailed routing of an ECO on a routed database, in rounds
# ==============================================================================

# On a routed database the detailed router can stop with DRT-1231, a pin
# without an access point, or end with markers beside the ECO's cells. The
# tile's hold ECO, rebuilt on a second machine, stopped so on the scan
# enable of u_home.row_age[1][192] after its first rounds had left 6
# markers, all on nets of three delay cells or beside them. Routed again in
# the same session with the nets named destroyed, it ended with 6 markers;
# with every wire destroyed, from the guides, with 6; a third route in one
# session crashed the router (signal 11 in FlexDR::guideTilesFlow). The hold
# ECO therefore routes once a session and leaves out the delay cells that a
# stop names (eco_hold.tcl). The other ECOs route again in the same session
# once, with the nets named by the stop destroyed.

# One detailed route. Returns {clean {}}, {access INSTANCES} or
# {markers NETS}; any other stop of the router stops the script.
proc eco_route_once {drc_file args} {
  file delete -force $drc_file
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_file {*}$args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error $message
    }
    set insts {}
    foreach {- name} $pins {
      lappend insts [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    return [list access [lsort -unique $insts]]
  }
  if {![file exists $drc_file]} {
    error "ECO route: no marker report $drc_file"
  }
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $name
    }
  }
  if {[regexp -all {violation type} $text] > 0 && ![llength $nets]} {
    error "ECO route: markers without nets in $drc_file"
  }
  if {![llength $nets]} {
    return [list clean {}]
  }
  return [list markers [lsort -unique $nets]]
}

# Database instance by the router's name, which keeps the escapes
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# The nets of a round's stop: those named in the markers, or every signal
# net on the instances without access
proc eco_stop_nets {status names} {
  set nets {}
  foreach name $names {
    if {$status eq "access"} {
      set inst [eco_find_inst $name]
      if {$inst eq "NULL"} {
        error "ECO route: no instance $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    } else {
      set net [eco_find_net $name]
      if {$net eq "NULL"} {
        error "ECO route: no net $name"
      }
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Rounds of detailed routing. After a round that stops, the stop's nets lose
# their wires, and take_back is called with them inside an incremental
# global route; it may destroy some of them, and returns the nets whose pins
# it changed, which lose their wires too.
# Returns the last round's status and names; the caller decides what a
# route that is still not clean after the last round means.
proc eco_detailed_route {drc_file take_back rounds args} {
  for {set round 1} {1} {incr round} {
    lassign [eco_route_once $drc_file {*}$args] status names
    puts "ECO route: round $round $status [llength $names] [lrange $names 0 19]"
    if {$status eq "clean" || $round >= $rounds} {
      return [list $status $names]
    }
    set nets [eco_stop_nets $status $names]
    global_route -start_incremental
    set cleared 0
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    set changed [$take_back $nets]
    foreach net $changed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    global_route -end_incremental
    puts "ECO route: round $round took back [llength $changed] nets' changes, $cleared wires destroyed"
  }
}

# A take_back that changes nothing
proc eco_take_back_nothing {nets} {
  return {}
}
