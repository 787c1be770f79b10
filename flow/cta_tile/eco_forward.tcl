# ==============================================================================
# eco_forward.tcl
# Forwarding ECO on the routed tile
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_route.tcl
source $::env(PROJECT_DIR)/flow/lib/eco_attempt.tcl

set step    $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Netlist patch, placement and routing
# ------------------------------------------------------------------------------

if {$step eq "patch"} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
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
  set moved   {}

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
    global touched changed moved
    set inst [eco_inst $inst_name]
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    lappend changed $inst
    lappend moved [list $inst $pin]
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
  # Their names are written for the sign-off configuration's list of cells
  # that the frozen placement no longer holds (scripts/eco_frozen_except.py).
  set removed 0
  set removed_masters {}
  set removed_names {}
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
      lappend removed_names [$inst getName]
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
  set channel [open $results/6_eco_forward_removed.txt w]
  foreach name [lsort $removed_names] {
    puts $channel $name
  }
  close $channel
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

  # Placement
  # Each new cell starts at the mean of the placed pins it connects. One
  # whose mean lies within reach of a reserve band beside the SRAM pins is
  # moved to the band's nearest point, and only new cells are legalized.
  proc pin_mean {inst {limit 0}} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$limit && [llength [$net getITerms]] > $limit} continue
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

  # A cell goes to the nearest point of a reserve band within reach.
  set core [$block getCoreArea]
  proc place_at {inst x y} {
    global bands reach core
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2.0}]
    set y [expr {$y - [$master getHeight] / 2.0}]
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

  # Cells fed only by other new cells take their place in a later pass.
  set pending $added
  for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
      lassign [pin_mean $inst] count x y
      if {!$count} {
        lappend waiting $inst
        continue
      }
      place_at $inst [expr {$x / $count}] [expr {$y / $count}]
    }
    set pending $waiting
  }
  if {[llength $pending]} {
    error "ECO: [llength $pending] new cells connect to no placed cell"
  }

  # Placed one after another, each at the mean of the cells before it, the
  # version compare of run eco-t2 zigzagged 25 to 50 um between the SRAM
  # stacks from cell to cell. Moving every new cell to the mean of its
  # neighbours again, over nets of up to 16 pins, pulls such chains together
  # before the last move into the reserve.
  for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $added {
      lassign [pin_mean $inst 16] count x y
      if {$count} {
        set master [$inst getMaster]
        $inst setLocation [expr {int($x / $count - [$master getWidth] / 2.0)}] \
          [expr {int($y / $count - [$master getHeight] / 2.0)}]
      }
    }
  }
  foreach inst $added {
    set box [$inst getBBox]
    place_at $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }

  # Fanout of the change
  # The patch takes the frozen net of each value nearest to its new load. For
  # the forward and issue selects that is a leaf of the frozen tile's repair
  # buffer trees, which took 11 to 116 new loads each in run eco-t2, and for
  # the row and version terms it is the output of a frozen x1 gate of the
  # merge, which then drove wires of up to 20 fF (SRAM to merge -122.8 ps,
  # from +55.6 ps). New loads on a frozen net that keeps frozen loads move to
  # a net of their own, driven by a new buffer beside the frozen driver: from
  # the root of a buffer tree once the tree has 4 new loads, and from a gate
  # once it has 2 or they add over 5 um of wire. A frozen input that the patch
  # moved counts as a new load. A frozen net left with new loads alone is
  # handed to the repair below.
  set new {}
  foreach inst $added {
    dict set new $inst 1
  }
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  proc tree_root {net} {
    global new
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "" || [dict exists $new $driver] || ![string match BUFx* [[$driver getMaster] getName]]} {
        return $net
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  # Half perimeter of the cells on a net, with and without its new loads
  proc spans {net} {
    global new moved_pins
    set all {}
    set old {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend all $point
      if {![dict exists $new [$iterm getInst]] && ![dict exists $moved_pins $iterm]} {
        lappend old $point
      }
    }
    set result {}
    foreach points [list $all $old] {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      lappend result [expr {[llength $points] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
    }
    return $result
  }
  # The frozen inputs that the patch moved onto a frozen net count as new
  # loads there.
  set moved_pins {}
  foreach pair $moved {
    lassign $pair inst pin
    if {[lsearch -exact $changed $inst] >= 0} {
      dict set moved_pins [$inst findITerm $pin] 1
    }
  }
  set new_loads {}
  foreach iterm [concat [join [lmap inst $added {$inst getITerms}]] [dict keys $moved_pins]] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_forward_net_* [$net getName]]} continue
    dict lappend new_loads $net $iterm
  }
  set free_nets {}
  set isolated {}
  set trees {}
  set wire_limit [ord::microns_to_dbu 5]
  dict for {net iterms} $new_loads {
    set frozen_loads [llength [$net getBTerms]]
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $new [$iterm getInst]]} {
        set own 0
        if {![dict exists $moved_pins $iterm]} {
          incr frozen_loads
        }
      }
    }
    if {$own && !$frozen_loads} {
      lappend free_nets $net
      continue
    }
    set root [tree_root $net]
    if {$root ne $net} {
      dict lappend trees $root {*}$iterms
      continue
    }
    lassign [spans $net] all old
    if {[llength $iterms] >= 2 || $all - $old > $wire_limit} {
      dict lappend isolated $net {*}$iterms
    }
  }
  dict for {root iterms} $trees {
    if {[llength $iterms] >= 4} {
      dict lappend isolated $root {*}$iterms
    }
  }
  # A select of more than 32 new loads gets a tree of leaf buffers, each
  # driving up to 24 loads of one SRAM stack, placed at their centre.
  proc leaf_groups {iterms} {
    global core
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set sides {{} {}}
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set side [expr {[$box xMin] < $middle ? 0 : 1}]
      lset sides $side [concat [lindex $sides $side] [list [list [$box yMin] $iterm]]]
    }
    set groups {}
    foreach side $sides {
      if {![llength $side]} continue
      set side [lsort -integer -index 0 $side]
      set size [expr {int(ceil([llength $side] / ceil([llength $side] / 24.0)))}]
      for {set index 0} {$index < [llength $side]} {incr index $size} {
        lappend groups [lmap pair [lrange $side $index [expr {$index + $size - 1}]] {lindex $pair 1}]
      }
    }
    return $groups
  }
  set tree_master [$db findMaster BUFx4f_ASAP7_75t_R]
  set count 0
  set leaves 0
  dict for {root iterms} $isolated {
    incr count
    set net [odb::dbNet_create $block eco_forward_net_load_$count]
    set buffer [odb::dbInst_create $block $tree_master eco_forward_load_$count]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    set groups [expr {[llength $iterms] > 32 ? [leaf_groups $iterms] : [list $iterms]}]
    foreach group $groups {
      set target $net
      if {[llength $groups] > 1} {
        incr leaves
        set target [odb::dbNet_create $block eco_forward_net_leaf_$leaves]
        set leaf [odb::dbInst_create $block $tree_master eco_forward_leaf_$leaves]
        [$leaf findITerm A] connect $net
        [$leaf findITerm Y] connect $target
        set x 0.0
        set y 0.0
        foreach iterm $group {
          set box [[$iterm getInst] getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        place_at $leaf [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        lappend added $leaf
        dict set new $leaf 1
        lappend touched $target
      }
      foreach iterm $group {
        $iterm connect $target
      }
    }
    lappend touched $root $net
    set driver [net_driver $root]
    set box [expr {$driver eq "" ? [[lindex $iterms 0] getInst] : $driver}]
    set box [$box getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set new $buffer 1
    if {[llength $iterms] >= 8} {
      puts [format "ECO: %d new loads of %s on their own buffer" [llength $iterms] [$root getName]]
    }
  }
  puts [format "ECO: %d frozen nets give their new loads to a buffer, %d leaf buffers, %d nets left with new loads alone" \
    $count $leaves [llength $free_nets]]

  # Repair of the change
  # Every frozen cell and net is held, so that buffering and sizing reach only
  # the change. The wire estimate is scaled by 1.5, which brought run eco-t2's
  # worst setup at placement from -298 ps to -564 ps against -616 ps extracted.
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new $inst] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set free {}
  foreach net $free_nets {
    dict set free $net 1
  }
  # A net of the change that also reaches a frozen cell is held too, since
  # the resizer stops when it can not buffer in front of a held load
  # (RSZ-3006).
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
      set own 1
      foreach load [$net getITerms] {
        if {![dict exists $new [$load getInst]]} {
          set own 0
        }
      }
      if {$own} {
        dict set free $net 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $free $net] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -resistance [expr {1.5 * 3.23151e-02}] -capacitance [expr {1.5 * 1.73323e-01}]
  estimate_parasitics -placement
  puts [format "ECO: setup %.1f ps before the repair" [worst_slack -max]]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -verbose

  # A frozen register that the patch moved onto a net of the change is held,
  # so the resizer can not buffer that net. Where such a net misses the
  # margin over a long wire, a new buffer beside the new driver takes the
  # wire (run eco-t3: an AOI211x1 drove 13.7 fF to the byte error register,
  # whose setup grew to 70 ps at 216 ps of slew).
  set drivers 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 30] {
    set pin [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $new $inst]} continue
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![dict exists $new $driver] || [llength [$net getBTerms]]} continue
    set box [$inst getBBox]
    set source [$driver getBBox]
    if {abs([$box xMin] - [$source xMin]) + abs([$box yMin] - [$source yMin]) < $wire_limit} continue
    incr drivers
    set buffer [odb::dbInst_create $block $tree_master eco_forward_drive_$drivers]
    set wire [odb::dbNet_create $block eco_forward_net_drive_$drivers]
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set held_inst [[$load getInst] isDoNotTouch]
      [$load getInst] setDoNotTouch 0
      $load disconnect
      $load connect $wire
      [$load getInst] setDoNotTouch $held_inst
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    $wire setDoNotTouch 1
    lappend held $wire
    lappend touched $net $wire
    $buffer setLocation [$source xMin] [$source yMin]
    $buffer setPlacementStatus PLACED
    dict set new $buffer 1
  }
  if {$drivers} {
    puts [format "ECO: %d nets of the change to frozen registers take a buffer at their driver" $drivers]
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal -verbose
  }
  puts [format "ECO: setup %.1f ps after the repair" [worst_slack -max]]

  foreach object $held {
    $object setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $new $inst] || ![dict exists $existing [$inst getName]]} {
      lappend added $inst
      dict set new $inst 1
    }
  }
  puts [format "ECO: %d cells of the change after the repair" [llength $added]]

  # Nets of the new and resized cells are routed again with those the patch
  # and the fanout step touched.
  foreach net $touched {
    if {![catch {$net getName}] && ([llength [$net getITerms]] || [llength [$net getBTerms]])} {
      lappend rerouted $net
    }
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend rerouted $net
      }
    }
  }

  # Cells of the change, for the closing step
  set channel [open $results/6_eco_forward_cells.txt w]
  foreach inst [lsort -unique [concat $added $changed]] {
    puts $channel [$inst getName]
  }
  close $channel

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
  # (DRT-1231), so the nets named in ECO_EXTRA_NETS lose theirs too, and
  # those that the routes of earlier attempts named (flow/lib/eco_attempt.tcl).
  # The step routes once a session and writes nothing before its routes
  # have ended, so each attempt starts from the frozen tile again.
  set extra_file $results/6_eco_forward_extra.txt
  set again_file $results/6_eco_forward_again
  foreach net [eco_attempt_extra_nets $extra_file] {
    lappend rerouted $net
  }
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
  # Antenna repair routes again in the same session, as the stock flow does,
  # only after a route that ended clean.
  set drc_file $::env(REPORTS_DIR)/6_eco_forward_drc.rpt
  lassign [eco_route_attempt $drc_file $extra_file $again_file -drc_report_iter_step 1 -verbose 1] \
    route_status route_nets
  for {set round 0} {$route_status eq "clean" && $round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    lassign [eco_route_attempt $drc_file $extra_file $again_file -verbose 1] route_status route_nets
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
# Sizing inside the change
# ------------------------------------------------------------------------------

# A path through the change can still miss setup once every cell on it is
# SLVT: run eco-t7 missed by 6.5 ps at SS from u_home.buffer_floor[0][11]
# through the change's compare and the buffer that drives the frozen byte
# result register. Such a path has the cell of the change with the largest
# stage delay on it given the next larger drive of its master, kept only
# where the endpoint gains and the block's hold at this corner does not
# drop. The sized cells alone are legalized, and their nets routed again,
# once a session as the patch is.

# Drive strength of an ASAP7 master name: x1 is 1, xp5 is 0.5, x4f is 4
proc drive_of {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base point digits fast vt]} {
    return ""
  }
  set strength [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
  return [list $base $vt $strength]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next larger master of the same function and threshold voltage
proc larger_twin {name} {
  set own [drive_of $name]
  if {$own eq ""} {
    return ""
  }
  lassign $own base vt strength
  set own_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$own_cell eq ""} {
    return ""
  }
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      set drive [drive_of $other]
      if {$drive eq "" || [lindex $drive 0] ne $base || [lindex $drive 1] ne $vt} continue
      set value [lindex $drive 2]
      if {$value <= $strength || ($best ne "" && $value >= $best_strength) || [dont_use $other]} continue
      set cell [lindex [get_lib_cells -quiet */$other] 0]
      if {$cell eq "" || ![sta::equiv_cells $own_cell $cell]} continue
      set best $master
      set best_strength $value
    }
  }
  return $best
}

proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

if {$step eq "size"} {
  read_corner slow $results/6_final.odb $results/6_final_ss.spef
  set block [ord::get_db_block]
  set channel [open $results/6_eco_forward_cells.txt]
  set change {}
  foreach name [split [string trim [read $channel]] \n] {
    dict set change $name 1
  }
  close $channel

  # Incremental global routing is opened before the edits, as in the patch.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set setup_margin 5.0
  set size_limit 40
  set sized {}
  set tried {}
  for {set pass 0} {$pass < 10 && [llength $sized] < $size_limit} {incr pass} {
    # The paths are read in full before any change (see the close step).
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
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
              [larger_twin [[$inst getMaster] getName]] ne "" && $arrival - $previous > $best_delay} {
            set best $inst
            set best_delay [expr {$arrival - $previous}]
          }
        }
        set previous $arrival
      }
      if {$best ne "" && [lsearch -exact [lmap pair $candidates {lindex $pair 0}] $best] < 0} {
        lappend candidates [list $best [get_full_name [get_property $path endpoint]]]
      }
    }
    if {![llength $candidates]} break
    set kept 0
    foreach pair $candidates {
      lassign $pair inst endpoint
      lappend tried $inst
      set twin [larger_twin [[$inst getMaster] getName]]
      set pin [get_pins $endpoint]
      set before [endpoint_slack $pin]
      set hold [worst_slack -min]
      set old [$inst getMaster]
      $inst swapMaster $twin
      set after [endpoint_slack $pin]
      if {$after < $before + 0.1 || [worst_slack -min] < min(0.0, $hold)} {
        $inst swapMaster $old
        continue
      }
      if {[lsearch -exact $sized $inst] < 0} {
        lappend sized $inst
      }
      # A cell that gained may gain again from its next size.
      set tried [lreplace $tried end end]
      incr kept
      puts [format "size: %s %s to %s, %s %.1f to %.1f ps" [$inst getName] [$old getName] \
        [$twin getName] $endpoint $before $after]
    }
    if {!$kept} break
  }
  puts [format "size: %d cells sized, setup %.1f ps on the routed parasitics" [llength $sized] \
    [worst_slack -max]]

  if {[llength $sized]} {
    # The sized cells are legalized alone, the others held, and their nets
    # lose their wires inside an incremental global route.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set boxes {}
    foreach inst $sized {
      dict set boxes $inst [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
    set_placement_padding -instances [get_cells [lmap inst $sized {$inst getName}]] -left 2 -right 2
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    foreach inst $sized {
      lassign [dict get $boxes $inst] x y
      set box [$inst getBBox]
      puts [format "size: %s moved %.2f um" [$inst getName] \
        [ord::dbu_to_microns [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]]
    }

    set extra_file $results/6_eco_forward_size_extra.txt
    set again_file $results/6_eco_forward_again
    set rerouted [eco_attempt_extra_nets $extra_file]
    foreach inst $sized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend rerouted $net
        }
      }
    }
    set cleared 0
    foreach net [lsort -unique $rerouted] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts [format "size: %d nets routed again, %d wires destroyed" [llength [lsort -unique $rerouted]] $cleared]
    global_route -end_incremental -verbose

    set drc_file $::env(REPORTS_DIR)/6_eco_forward_size_drc.rpt
    lassign [eco_route_attempt $drc_file $extra_file $again_file -drc_report_iter_step 1 -verbose 1] \
      route_status route_nets
    for {set round 0} {$route_status eq "clean" && $round < 3 && [check_antennas]} {incr round} {
      repair_antennas
      lassign [eco_route_attempt $drc_file $extra_file $again_file -verbose 1] route_status route_nets
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_eco_forward_size_antennas.log

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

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
