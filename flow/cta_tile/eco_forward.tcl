# ==============================================================================
# eco_forward.tcl
# Forwarding ECO on the routed tile
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set step    $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Netlist patch, placement and routing
# ------------------------------------------------------------------------------

if {$step eq "patch"} {
  read_db $::env(ECO_START_ODB)
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # The fillers are placed again after routing. Incremental global routing
  # is opened before the edits, so that it sees every net they touch.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set added   {}
  set touched {}
  set changed {}

  proc eco_net {name} {
    global block touched
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      if {![string match eco_forward_net_* $name]} {
        error "ECO: net $name is not in the routed database"
      }
      set net [odb::dbNet_create $block $name]
    }
    lappend touched $net
    return $net
  }

  proc eco_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no instance $name"
    }
    return $inst
  }

  proc eco_cell {name master_name connections} {
    global db block added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection $connections {
      lassign $connection pin net
      [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend added $inst
  }

  # An input pin moved to another net
  proc eco_connect {inst_name pin net} {
    global touched changed
    set inst [eco_inst $inst_name]
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    lappend changed $inst
    $iterm disconnect
    $iterm connect [eco_net $net]
  }

  # A net whose driver a new cell takes over
  proc eco_release {inst_name pin net} {
    global touched
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $net} {
      error "ECO: $inst_name/$pin does not drive $net"
    }
    lappend touched [$iterm getNet]
    $iterm disconnect
  }

  # A cell whose outputs drive nothing
  proc unloaded {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
      return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
    }
    return [expr {$outputs > 0}]
  }

  # The clock tree's dummy loads drive nothing from the start and stay.
  set idle {}
  foreach inst [$block getInsts] {
    if {[unloaded $inst]} {
      dict set idle $inst 1
    }
  }

  source $::env(ECO_PATCH)
  puts [format "ECO: %d cells added, %d input pins moved on %d cells" [llength $added] \
    [llength $changed] [llength [lsort -unique $changed]]]

  # Dead gates
  # Cells whose outputs no longer drive anything are removed until none is
  # left, with the repair buffers of the old logic.
  set removed 0
  set removed_masters {}
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {[unloaded $inst] && ![dict exists $idle $inst]} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend touched $net
        }
      }
      dict incr removed_masters [[$inst getMaster] getName]
      foreach list {added changed} {
        set index [lsearch -exact [set $list] $inst]
        while {$index >= 0} {
          set $list [lreplace [set $list] $index $index]
          set index [lsearch -exact [set $list] $inst]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts [format "ECO: %d dead cells removed" $removed]
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $removed_masters] {
    puts [format "  removed %-28s %d" $name $count]
  }

  # Nets left without pins go once routing is closed, because the global
  # router keeps the nets that changed while it is open and stopped on a
  # destroyed one (signal 11 in updateDirtyRoutes).
  set rerouted {}
  set pinless {}
  foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend pinless [$net getName]
      continue
    }
    lappend rerouted $net
  }

  # Cells of the change, for the closing step
  set channel [open $results/6_eco_forward_cells.txt w]
  foreach inst [lsort -unique [concat $added $changed]] {
    puts $channel [$inst getName]
  }
  close $channel

  # Placement
  # Each new cell starts at the mean of the placed pins it connects. One
  # whose mean lies within reach of a reserve band beside the SRAM pins is
  # moved to the band's nearest point, and only new cells are legalized.
  proc pin_mean {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
        set box [$peer getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    return [list $count $x $y]
  }

  set bands {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] || [$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $bands] != 2} {
    error "ECO: [llength $bands] reserve bands found, 2 expected"
  }
  set reach [ord::microns_to_dbu $::env(ECO_RESERVE_REACH)]

  # Cells fed only by other new cells take their place in a later pass.
  set core [$block getCoreArea]
  set pending $added
  for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
      lassign [pin_mean $inst] count x y
      if {!$count} {
        lappend waiting $inst
        continue
      }
      set master [$inst getMaster]
      set x [expr {$x / $count - [$master getWidth] / 2.0}]
      set y [expr {$y / $count - [$master getHeight] / 2.0}]
      foreach band $bands {
        lassign $band lx ly ux uy
        set bx [expr {min(max($x, $lx), $ux - [$master getWidth])}]
        set by [expr {min(max($y, $ly), $uy - [$master getHeight])}]
        if {abs($bx - $x) + abs($by - $y) <= $reach} {
          set x $bx
          set y $by
          break
        }
      }
      set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
      set y [expr {int(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set pending $waiting
  }
  if {[llength $pending]} {
    error "ECO: [llength $pending] new cells connect to no placed cell"
  }

  set new {}
  foreach inst $added {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Packed against each other, the new cells left 488 of run eco-t1's 660
  # router markers after six rounds in one area of 20 by 10 um beside the east
  # SRAMs' pins, most of them end-of-line keep-outs and shorts on M2. Two
  # sites of padding on each side give their pins room (run eco-t2).
  set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 2 -right 2
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Placement figures
  set in_band 0
  foreach inst $added {
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band lx ly ux uy
      if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
        incr in_band
        break
      }
    }
  }
  puts [format "ECO: %d of %d new cells inside the reserve" $in_band [llength $added]]

  # Cell area in each band, fillers and taps aside
  foreach band $bands {
    lassign $band lx ly ux uy
    set area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isFiller]} continue
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $ux) - max([$box xMin], $lx)}]
      set dy [expr {min([$box yMax], $uy) - max([$box yMin], $ly)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area + double($dx) * $dy}]
      }
    }
    puts [format "ECO: reserve band at x %.2f um, %.1f%% of its area in cells" \
      [ord::dbu_to_microns $lx] [expr {100.0 * $area / (double($ux - $lx) * ($uy - $ly))}]]
  }

  # Routing
  # Only the nets whose pins changed lose their wires. The detailed router
  # can stop on a pin without access on a net that was not touched
  # (DRT-1231), so the nets named in ECO_EXTRA_NETS lose theirs too.
  foreach name [split [string trim [expr {[info exists ::env(ECO_EXTRA_NETS)] ? $::env(ECO_EXTRA_NETS) : ""}]]] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: extra net $name is not in the database"
    }
    lappend rerouted $net
  }
  set cleared 0
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts [format "ECO: %d nets touched, %d wires destroyed" [llength [lsort -unique $rerouted]] $cleared]
  global_route -end_incremental -verbose

  # The markers are written after every iteration, so that a route that
  # stops converging shows where.
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_forward_drc.rpt -drc_report_iter_step 1 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_forward_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_forward_antennas.log

  foreach name $pinless {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
}

# ------------------------------------------------------------------------------
# Extraction, one corner a session
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, so it reads the
# written database and writes nothing back.
if {[regexp {^extract_(ss|tt|ff)$} $step -> corner]} {
  foreach lib [dict get [list ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) \
                            ff $::env(BC_NLDM_LIB_FILES)] $corner] {
    read_liberty $lib
  }
  read_db $results/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Setup inside the change
# ------------------------------------------------------------------------------

# Timed in sign-off's functional mode, with scan_en held low
proc read_corner {corner odb spef} {
  foreach lib [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
    read_liberty $lib
  }
  read_db $odb
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC_FILE)
  read_spef $spef
}

# Faster threshold voltage twin of a master, if any
proc faster_twin {name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# A twin of another threshold voltage has the same layout and pins, so the
# routing stands. On each failing path the slowest cell of the change with
# a faster twin is swapped, while the block's hold at this corner does not
# drop.
if {$step eq "close"} {
  read_corner slow $results/6_final.odb $results/6_final_ss.spef
  set channel [open $results/6_eco_forward_cells.txt]
  set change {}
  foreach name [split [string trim [read $channel]] \n] {
    dict set change $name 1
  }
  close $channel
  # Only paths through the change are worked on, each while it is under the
  # margin, and the SLVT share is held under the specification's limit.
  set setup_margin 5.0
  set slvt_limit   0.28
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isFiller]} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set swaps 0
  set tried {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set swapped 0
    # The paths are read in full before any swap, because a swap leaves the
    # path objects of the query stale (run eco-t2 stopped on signal 11 in
    # PathExpanded::expand when they were read after one).
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                    -slack_max $setup_margin] {
      set best ""
      set best_delay 0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {[dict exists $change [$inst getName]] && [lsearch -exact $tried $inst] < 0 &&
              [faster_twin [[$inst getMaster] getName]] ne "" && $arrival - $previous > $best_delay} {
            set best $inst
            set best_delay [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$best ne "" && [lsearch -exact $candidates $best] < 0} {
        lappend candidates $best
      }
    }
    foreach best $candidates {
      set twin [faster_twin [[$best getMaster] getName]]
      if {[string match *_SL [$twin getName]] && $slvt + 1 > $slvt_limit * $cells} continue
      lappend tried $best
      set hold [worst_slack -min]
      set old [$best getMaster]
      $best swapMaster $twin
      if {[worst_slack -min] < min(0.0, $hold)} {
        $best swapMaster $old
        continue
      }
      if {[string match *_SL [$twin getName]]} {
        incr slvt
      }
      incr swaps
      incr swapped
      puts [format "close: %s to %s" [$best getName] [$twin getName]]
    }
    if {!$swapped} break
  }
  puts [format "close: SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  puts [format "close: %d swaps, setup %.1f ps" $swaps [worst_slack -max]]
  if {$swaps} {
    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
  }
}

# ------------------------------------------------------------------------------
# Timing, one corner a session
# ------------------------------------------------------------------------------

# SRAM read data to the merge (write buffers) and to the compare (byte
# results and the row kept for the first-error capture)
proc sram_path_slack {label patterns} {
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_64x256" *] \
    -filter "direction == output"]
  set ends {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend ends [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        break
      }
    }
  }
  set path [lindex [find_timing_paths -path_delay max -through $outputs -to $ends] 0]
  if {$path eq ""} {
    error "ECO: no path from the SRAMs to $label"
  }
  return [list $label [llength $ends] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

if {$step in {frozen check_slow check_fast}} {
  set corner [expr {$step eq "check_fast" ? "fast" : "slow"}]
  if {$step eq "frozen"} {
    read_corner slow $::env(ECO_START_ODB) $::env(ECO_START_SPEF)
  } else {
    read_corner $corner $results/6_final.odb \
      $results/6_final_[expr {$corner eq "slow" ? "ss" : "ff"}].spef
  }

  set report $::env(REPORTS_DIR)/6_eco_forward_$step.rpt
  set channel [open $report w]
  puts $channel [format "%s (%s): setup %.1f ps, hold %.1f ps" $step $corner [worst_slack -max] \
    [worst_slack -min]]
  if {$corner eq "slow"} {
    foreach group [list \
        [list merge {u_home.buffer_data* u_home.buffer_clamp*}] \
        [list compare {u_home.u_count.result_byte_error* u_home.u_count.result_byte_unverified*}] \
        [list capture {u_home.u_count.result_byte\\\[*}]] {
      lassign [sram_path_slack {*}$group] label count slack endpoint
      puts $channel [format "SRAM to %-8s %5d endpoints, setup %.1f ps at %s" $label $count $slack $endpoint]
    }
  }
  close $channel
  report_checks -path_delay max -format end -group_path_count 10 >> $report
  report_checks -path_delay min -format end -group_path_count 10 >> $report
  puts [exec cat $report]
}
