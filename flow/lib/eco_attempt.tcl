# ==============================================================================
# eco_attempt.tcl
# Detailed routing of an ECO once a session, in attempts
# ==============================================================================

# A second detailed route in the session of one that stopped is not to be
# trusted: on the tile's hold ECO it ended with as many markers as the first
# or crashed the router, and on the forwarding change (run eco-t5) it ended
# with 1,619 router markers where sign-off's own check of the written layout
# found none. The design-rule repair of the top and the forwarding change of
# the tile therefore route once a session, like the tile's hold ECO: a route
# that stops (DRT-1231, a pin without an access point) or ends with markers
# writes the nets that it names to ECO_EXTRA_FILE and the flag ECO_AGAIN_FILE,
# and stops the step; make runs the step again in a new session from the
# same start (ECO_ATTEMPT counts up to ECO_ATTEMPTS), and those nets lose
# their wires there as well as the nets that the ECO touched. In the last
# attempt a stop is an error and markers are left to sign-off's check of the
# routing, with the count in the log.
# Needs flow/lib/eco_route.tcl.

proc eco_attempt_number {} {
  if {[info exists ::env(ECO_ATTEMPT)]} {
    return $::env(ECO_ATTEMPT)
  }
  return 1
}

proc eco_attempt_last {} {
  if {[info exists ::env(ECO_ATTEMPTS)]} {
    return $::env(ECO_ATTEMPTS)
  }
  return 1
}

# The nets named by the earlier attempts' stops, as database nets
proc eco_attempt_extra_nets {extra_file} {
  set nets {}
  if {![file exists $extra_file]} {
    return $nets
  }
  set channel [open $extra_file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name [lsort -unique $names] {
    if {$name eq ""} continue
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
      error "ECO attempt: net $name of an earlier attempt is not in the database"
    }
    lappend nets $net
  }
  puts [format "ECO attempt %d of %d: %d nets named by earlier attempts" \
    [eco_attempt_number] [eco_attempt_last] [llength $nets]]
  return $nets
}

# One detailed route. Returns {clean {}} or, in the last attempt only,
# {markers NETS}; otherwise a route that is not clean records its nets and
# stops the step.
proc eco_route_attempt {drc_file extra_file again_file args} {
  file delete -force $again_file
  lassign [eco_route_once $drc_file {*}$args] status names
  set attempt [eco_attempt_number]
  set last [eco_attempt_last]
  puts "ECO attempt $attempt of $last: $status [llength $names] [lrange $names 0 19]"
  if {$status eq "clean"} {
    return [list clean {}]
  }
  if {$attempt < $last} {
    set nets [eco_stop_nets $status $names]
    set channel [open $extra_file a]
    foreach net $nets {
      puts $channel [$net getName]
    }
    close $channel
    set channel [open $again_file w]
    close $channel
    error "ECO attempt $attempt of $last: $status, [llength $nets] nets lose their wires in the next attempt"
  }
  if {$status eq "access"} {
    error "ECO attempt $attempt of $last: pins without access on $names"
  }
  puts "ECO attempt $attempt of $last: [llength $names] nets with markers are left to sign-off's check"
  return [list $status $names]
}
