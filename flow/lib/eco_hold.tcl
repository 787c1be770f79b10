# ==============================================================================
# eco_hold.tcl
# Hold ECO on a routed block, one corner a session
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_route.tcl

# Sign-off times each corner in a session of its own, and the port budgets
# then count from that corner's own mean clock arrival. Two corners in one
# session put the reference pin about 7 ps away from it, so every step here
# loads exactly one corner. ECO_STEP picks the step and its corner.
set step        $::env(ECO_STEP)
set corner      [dict get {plan fast swap slow buffer fast trim slow route fast settle slow
                           check_slow slow check_fast fast} $step]
set results     $::env(RESULTS_DIR)
set plan_file   $results/6_eco_hold_plan.txt
set budget_file $results/6_eco_hold_budget.txt
set excluded_file $results/6_eco_hold_excluded.txt
set again_file    $results/6_eco_hold_again

# The swaps keep more setup than the delay cells, whose fast to slow ratio
# is the better one.
set hold_margin  7.0
set setup_margin 8.0
set trim_margin  6.0

foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Timed in sign-off's functional mode, with scan_en held low
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_FILE)

# Twin of a master of the next threshold voltage, slower or faster
proc vt_twin {name step} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return ""
  }
  set next [dict get {slower {SL L L R R ""} faster {R L L SL SL ""}} $step $vt]
  if {$next eq ""} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Database instances driving the data path of a timing path, start first
proc path_cells {path} {
  set cells {}
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$first && [get_property $pin direction] eq "output"} {
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    set first 0
  }
  return $cells
}

# A hold endpoint is a pin, or an output port, whose minimum budget is
# negative (constraints/cta_tile.sdc).
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  return [get_ports $name]
}

proc endpoint_slack {name side} {
  set path [lindex [find_timing_paths -path_delay $side -to [endpoint_object $name]] 0]
  return [get_property $path slack]
}

proc write_pairs {file pairs} {
  set channel [open $file w]
  foreach {name value} $pairs {
    puts $channel [list $name [format %.2f $value]]
  }
  close $channel
}

proc read_pairs {file} {
  set pairs {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lappend pairs {*}$line
  }
  close $channel
  return $pairs
}

proc summary {label} {
  global corner
  set line [format "%s (%s): setup %.1f ps, hold %.1f ps, hold misses %d" $label $corner \
    [worst_slack -max] [worst_slack -min] \
    [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
  puts $line
  return $line
}

# ------------------------------------------------------------------------------
# Plan: hold endpoints under the margin at the fast corner
# ------------------------------------------------------------------------------

if {$step eq "plan"} {
  file delete -force $excluded_file $again_file
  summary "ECO hold before"
  set pairs {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lappend pairs [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  write_pairs $plan_file $pairs
  puts [format "ECO hold plan: %d endpoints under %.1f ps" [expr {[llength $pairs] / 2}] $hold_margin]
}

# ------------------------------------------------------------------------------
# Swaps: slower threshold voltage on those paths, judged at the slow corner
# ------------------------------------------------------------------------------

# A cell of another threshold voltage has the same layout and pins, so the
# routing stands. Stages with a slower twin are swapped, last stage first,
# while the endpoint and the whole block keep their setup margin. The fast
# corner is not loaded here, so its gain is taken as a third of the setup
# lost, the ratio of an LVT to RVT buffer swap with the derates. Swapping
# stops at that estimate, to leave setup for the delay cells of the next step.
if {$step eq "swap"} {
  summary "ECO hold swaps before"
  set swap_ratio 3.0
  set swaps 0
  set budget {}
  set worst [worst_slack -max]
  foreach {name slack} [read_pairs $plan_file] {
    # Paths go stale with the next search, so only the cells are kept.
    set path [lindex [find_timing_paths -path_delay min -to [endpoint_object $name]] 0]
    set cells [lreverse [path_cells $path]]
    set start [endpoint_slack $name max]
    foreach inst $cells {
      if {$slack + ($start - [endpoint_slack $name max]) / $swap_ratio >= $hold_margin} break
      set old [$inst getMaster]
      set twin [vt_twin [$old getName] slower]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      if {[endpoint_slack $name max] < $setup_margin || [worst_slack -max] < min($setup_margin, $worst)} {
        $inst swapMaster $old
        continue
      }
      incr swaps
      puts [format "swap: %s to %s for %s" [$inst getName] [$twin getName] $name]
    }
    lappend budget $name [endpoint_slack $name max]
  }
  write_pairs $budget_file $budget
  puts [format "ECO hold swaps: %d" $swaps]
  summary "ECO hold swaps after"
  write_db $results/6_final.odb
}

# ------------------------------------------------------------------------------
# Buffers: delay cells ahead of the endpoints still short
# ------------------------------------------------------------------------------

# The delay cells are SLVT, whose delay grows least from the fast to the slow
# corner (1.65 times in Liberty, against 1.9 for RVT). Each cell goes beside
# its endpoint's pin, on the net of that pin alone.
set delay_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

proc add_delay_cell {name cell} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set where [list -load_pins $pin]
  } else {
    # An output port: the cell drives the port's net, which the port's
    # buffer drives to the port alone, and the buffer takes a new net.
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "ECO hold: no pin or port $name"
    }
    set box [$bterm getBBox]
    set net [$bterm getNet]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      error "ECO hold: the net of port $name has other loads"
    }
    set where [list -net [get_nets [$net getName]]]
  }
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell {*}$where \
    -location [list $x $y] -buffer_name hold_eco -net_name hold_eco_net]]
  return [list $inst $net]
}

# An attempt of the route step that the detailed router stops (DRT-1231, a
# pin without access) or leaves with markers names the delay cells there:
# those within 3 um of an instance without access, and those with a pin on
# a net of a marker. Their endpoints are written to the exclusion list, the
# step stops without writing the database, and make runs it again from the
# same database without them (at most four attempts). An endpoint left out
# keeps the hold slack that the plan found, at or above 0 at the fast
# corner wherever the plan's log shows no miss; the step's log names each.
proc hold_stop_cells {status names added} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 3.0]
  set cells {}
  foreach name $names {
    if {$status eq "access"} {
      set inst [eco_find_inst $name]
      if {$inst eq "NULL"} {
        error "ECO hold route: no instance $name"
      }
      set box [$inst getBBox]
      dict for {cell endpoint} $added {
        set other [$cell getBBox]
        if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach &&
            [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
          lappend cells $cell
        }
      }
    } else {
      set net [eco_find_net $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[dict exists $added [$iterm getInst]]} {
          lappend cells [$iterm getInst]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

proc set_delay_cell {inst cell} {
  $inst swapMaster [[ord::get_db] findMaster $cell]
}

proc remove_delay_cell {inst net} {
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set output [[$inst getFirstOutput] getNet]
  foreach sink [$output getITerms] {
    if {[$sink getInst] ne $inst} {
      $sink disconnect
      $sink connect $input
    }
  }
  foreach port [$output getBTerms] {
    $port disconnect
    $port connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The fast corner picks the smallest cell that lifts each endpoint over the
# hold margin. Nothing is written but the list.
if {$step eq "buffer"} {
  summary "ECO hold buffers before"
  set cells {}
  foreach {name setup} [read_pairs $budget_file] {
    set start [endpoint_slack $name min]
    if {$start >= $hold_margin} continue
    lassign [add_delay_cell $name [lindex $delay_cells 0]] inst
    foreach cell $delay_cells {
      set_delay_cell $inst $cell
      if {[endpoint_slack $name min] >= $hold_margin} break
    }
    lappend cells $name [lsearch $delay_cells $cell]
    puts [format "buffer: %s for %s, hold %.1f to %.1f ps, setup %.1f ps at slow" $cell $name $start \
      [endpoint_slack $name min] $setup]
  }
  write_pairs $results/6_eco_hold_cells.txt $cells
  summary "ECO hold buffers picked"
}

# The slow corner steps each cell down while its endpoint or the block falls
# under the setup margin, and drops it if the smallest one still does.
if {$step eq "trim"} {
  summary "ECO hold trim before"
  set worst [worst_slack -max]
  set kept {}
  foreach {name size} [read_pairs $results/6_eco_hold_cells.txt] {
    set size [expr {int($size)}]
    lassign [add_delay_cell $name [lindex $delay_cells $size]] inst net
    while {$size >= 0} {
      set_delay_cell $inst [lindex $delay_cells $size]
      if {[endpoint_slack $name max] >= $trim_margin && [worst_slack -max] >= min($trim_margin, $worst)} break
      incr size -1
    }
    if {$size < 0} {
      remove_delay_cell $inst $net
      puts [format "trim: no delay cell fits %s, setup %.1f ps" $name [endpoint_slack $name max]]
      continue
    }
    lappend kept $name $size
    puts [format "trim: %s for %s, setup %.1f ps" [lindex $delay_cells $size] $name [endpoint_slack $name max]]
  }
  write_pairs $results/6_eco_hold_cells.txt $kept
  summary "ECO hold trim after"
}

# ------------------------------------------------------------------------------
# Routing of the delay cells
# ------------------------------------------------------------------------------

# The fillers are placed again after routing. Incremental global routing is
# opened before the edits, so that it sees every net they touch, and the old
# wires of the cut nets are destroyed for the detailed router.
if {$step eq "route"} {
  set block [ord::get_db_block]
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  file delete -force $again_file
  set excluded {}
  if {[file exists $excluded_file]} {
    set channel [open $excluded_file]
    set excluded [split [string trim [read $channel]] "\n"]
    close $channel
  }
  set added [dict create]
  set touched {}
  foreach {name size} [read_pairs $results/6_eco_hold_cells.txt] {
    if {$name in $excluded} {
      puts "ECO hold route: $name left out by an earlier attempt"
      continue
    }
    lassign [add_delay_cell $name [lindex $delay_cells [expr {int($size)}]]] inst net
    dict set added $inst $name
    lappend touched $net
  }
  puts [format "ECO hold delay cells: %d, %d endpoints left out" [dict size $added] [llength $excluded]]

  # Only the new cells are legalized, the rest stay where they are routed.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  lassign [eco_route_once $::env(REPORTS_DIR)/6_eco_hold_drc.rpt -verbose 1] status names
  puts "ECO hold route: $status [llength $names] [lrange $names 0 19]"
  if {$status ne "clean"} {
    set cells [hold_stop_cells $status $names $added]
    if {[llength $cells]} {
      set channel [open $excluded_file a]
      foreach cell $cells {
        puts "ECO hold route: [$cell getName] for [dict get $added $cell] to be left out"
        puts $channel [dict get $added $cell]
      }
      close $channel
      set channel [open $again_file w]
      close $channel
      error "ECO hold route: $status, [llength $cells] delay cells to be left out in the next attempt"
    }
    if {$status eq "access"} {
      error "ECO hold route: pins without access and no delay cell near them: $names"
    }
    puts "ECO hold route: markers with no delay cell on their nets are left to sign-off's check"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Extraction drops the router's patches from the wires, so the database
  # and the DEF are written ahead of it.
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_final.spef
}

# ------------------------------------------------------------------------------
# Setup after routing
# ------------------------------------------------------------------------------

# The trim step sees the new nets without wires, and routed they cost the
# delay cells' paths about 6 ps more at the slow corner. Those paths get a
# faster threshold voltage on their own stages (those driving one pin)
# until they are back over the setup margin, which needs no new routing.
if {$step eq "settle"} {
  summary "ECO hold settle before"
  set names [lmap path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                          -slack_max $setup_margin] {
    get_full_name [get_property $path endpoint]
  }]
  set swaps 0
  foreach name $names {
    set path [lindex [find_timing_paths -path_delay max -to [endpoint_object $name]] 0]
    set cells [lreverse [path_cells $path]]
    foreach stage $cells {
      if {[endpoint_slack $name max] >= $setup_margin} break
      set output [[$stage getFirstOutput] getNet]
      set twin [vt_twin [[$stage getMaster] getName] faster]
      if {$twin eq "" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} continue
      $stage swapMaster $twin
      incr swaps
      puts [format "settle: %s to %s for %s" [$stage getName] [$twin getName] $name]
    }
  }
  puts [format "ECO hold settle swaps: %d" $swaps]
  summary "ECO hold settle after"
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
}

# ------------------------------------------------------------------------------
# Checks: each corner alone on the final parasitics
# ------------------------------------------------------------------------------

if {$step in {check_slow check_fast}} {
  set line [summary "ECO hold result"]
  set channel [open $::env(REPORTS_DIR)/6_eco_hold_$corner.rpt w]
  puts $channel $line
  close $channel
  report_checks -path_delay min -format end -group_path_count 10 >> $::env(REPORTS_DIR)/6_eco_hold_$corner.rpt
  report_checks -path_delay max -format end -group_path_count 10 >> $::env(REPORTS_DIR)/6_eco_hold_$corner.rpt
  if {$corner eq "slow" && [worst_slack -max] < 5.0} {
    error [format "ECO hold: setup %.1f ps at the slow corner" [worst_slack -max]]
  }
}
