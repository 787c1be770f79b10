# ==============================================================================
# eco.tcl
# Setup ECO on the routed tile by threshold voltage swaps
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/lib/report.tcl

define_corners {*}$::env(CORNERS)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# Timing as sign-off sees it
# ------------------------------------------------------------------------------

# The port budgets are read again against the mean arrival of the routed
# tree, which moves them by a few ps from the tree's estimate.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
set_false_path -from [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

# Twin of a master of the next threshold voltage, faster or slower
proc vt_twin {name step} {
  set order {SL L R}
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + ($step eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Database instances driving the data path of a timing path, start first
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        lappend cells [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $cells
}

proc worst_hold {} {
  return [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
}

# A cell of another threshold voltage has the same layout and pins, so the
# routing stands. Resizer swaps crash here on the router's callbacks, so the
# paths are mended by hand. For setup, the slowest stage of the worst path
# that has a faster twin is swapped, unless that takes hold below zero.
set setup_margin 3.0
set tried {}
set swaps 0
for {set pass 0} {$pass < 200} {incr pass} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
  set slack [get_property $path slack]
  if {$slack >= $setup_margin} break

  set best ""
  set best_delay 0
  foreach cell [path_cells $path] {
    lassign $cell inst delay
    if {[lsearch -exact $tried [$inst getName]] < 0 && [vt_twin [[$inst getMaster] getName] faster] ne "" &&
        $delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} break

  lappend tried [$best getName]
  set hold [worst_hold]
  set old [$best getMaster]
  $best swapMaster [vt_twin [$old getName] faster]
  if {[worst_hold] < min(0.0, $hold)} {
    $best swapMaster $old
    continue
  }
  incr swaps
  puts [format "setup: %s to %s, worst setup was %.1f ps" [$best getName] [[$best getMaster] getName] $slack]
}

# Sign-off times one corner a session, with the port budgets against a mean
# arrival of its own, and found input registers a few ps shorter there than
# this session does. Hold paths under the margin get their last stage with a
# slower twin slowed, unless setup falls below its own margin.
set hold_margin 8.0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach corner {slow fast} {
    # Paths go stale with every swap, so only the endpoint names are kept.
    set endpoints [lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 400 \
                                -endpoint_path_count 1 -slack_max $hold_margin] {
      get_full_name [get_property $path endpoint]
    }]
    foreach name $endpoints {
      # An output port is an endpoint too, with its negative minimum budget.
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq ""} {
        set endpoint [get_ports $name]
      }
      set path [lindex [find_timing_paths -path_delay min -corner $corner -to $endpoint] 0]
      if {[get_property $path slack] >= $hold_margin} continue
      set best ""
      foreach cell [lreverse [path_cells $path]] {
        set inst [lindex $cell 0]
        if {[lsearch -exact $tried [$inst getName]] < 0 && [vt_twin [[$inst getMaster] getName] slower] ne ""} {
          set best $inst
          break
        }
      }
      if {$best eq ""} continue

      lappend tried [$best getName]
      set setup [worst_slack -max -corner slow]
      set old [$best getMaster]
      $best swapMaster [vt_twin [$old getName] slower]
      if {[worst_slack -max -corner slow] < min($setup_margin, $setup)} {
        $best swapMaster $old
        continue
      }
      incr swaps
      incr changed
      puts [format "hold: %s to %s for %s" [$best getName] [[$best getMaster] getName] $name]
    }
  }
  if {!$changed} break
}
puts [format "ECO: %d swaps, setup %.1f ps (slow), hold %.1f ps (fast) %.1f ps (slow)" $swaps \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The drivers of nets over the slew limit at the slow corner take a faster
# twin, which keeps the layout. Sign-off found a flip-flop of tile-r6 whose
# output net reached 0.337 ns at eight pins against the limit of 0.32 ns.
set slew_swaps 0
sta::with_output_to_variable report {report_check_types -max_slew -violators -corner slow}
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set twin [vt_twin [[$inst getMaster] getName] faster]
    if {$twin eq "" || [lsearch -exact $tried [$inst getName]] >= 0} continue
    lappend tried [$inst getName]
    $inst swapMaster $twin
    incr slew_swaps
    puts [format "slew: %s to %s for %s" [$inst getName] [$twin getName] $name]
  }
}
puts [format "ECO slew: %d swaps, %d slew violations left at slow" $slew_swaps \
  [sta::max_slew_violation_count]]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
report_stage eco
