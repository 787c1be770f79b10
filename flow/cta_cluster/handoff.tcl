# ==============================================================================
# handoff.tcl
# Cluster and tile hand-off views, one view a session
# ==============================================================================

set step       $::env(HANDOFF_STEP)
set folder     $::env(HANDOFF_DIR)
set logs       $::env(LOG_DIR)
set database   $::env(HANDOFF_CLUSTER_ODB)
set tile_views $::env(HANDOFF_TILE_VIEW_DIR)
set_thread_count $::env(NUM_CORES)

if {$step ni {lef netlist liberty spef sdc gds tile}} {
  error "hand-off: no step $step"
}

# Input file, never empty
proc require {file what} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hand-off: $what $file is missing or empty"
  }
}

# Output file, checked once written
proc written {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hand-off: $file was not written"
  }
  puts "hand-off: wrote $file ([file size $file] bytes)"
}

# Signal nets of two or more pins that have no wire
proc unrouted_nets {} {
  set unrouted {}
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr count
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return [list $count $unrouted]
}

proc require_routed {view} {
  lassign [unrouted_nets] count unrouted
  if {[llength $unrouted]} {
    error "hand-off: $view needs a routed database, and $::database is not routed\
      ([llength $unrouted] of $count signal nets have no wires, [join [lrange $unrouted 0 2] {, }] among them)"
  }
}

# Parasitics for timing. A database that is not routed is timed on the
# placement estimate, with clock wires on M5 as in the tree's stage, so
# that its views can be tried out. Its SPEF and GDS steps fail.
proc annotate {name} {
  if {[llength [lindex [unrouted_nets] 1]] == 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::logs/cta_cluster_$name.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    puts "Warning: hand-off: $::database is not routed, timed on the placement estimate"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
  }
}

# Standard cells and the tile's view of one corner
proc read_corner {corner} {
  set libs [dict get [list \
    ss $::env(WC_NLDM_LIB_FILES) \
    tt $::env(TC_NLDM_LIB_FILES) \
    ff $::env(BC_NLDM_LIB_FILES)] $corner]
  set tile_lib $::tile_views/cta_tile_$corner.lib
  require $tile_lib "tile Liberty view"
  foreach lib [concat $libs $tile_lib] {
    read_liberty $lib
  }
}

if {$step ne "tile"} {
  require $database "cluster database"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$step eq "lef"} {
  read_db $database
  set lef $folder/cta_cluster.lef
  write_abstract_lef -bloat_occupied_layers $lef
  written $lef

  set channel [open $lef]
  set pins [regexp -all -line {^\s*PIN\s} [read $channel]]
  close $channel
  set ports [llength [[ord::get_db_block] getBTerms]]
  if {$pins != $ports} {
    error "hand-off: $lef has $pins pins for $ports ports"
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Fill, decap and tap cells have no function, so they are left out.
if {$step eq "netlist"} {
  read_db $database
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      set type [$master getType]
      if {$signals == 0 || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHROUGH}
          || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  puts "hand-off: netlist without [llength $physical] physical-only masters"
  set netlist $folder/cta_cluster.v
  write_verilog -remove_cells $physical $netlist
  written $netlist
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# One corner a session, since with several loaded every view gets the slow
# corner's clock-to-output. The model is of the func mode, and its
# constraints drop set_driving_cell, which write_timing_model would count
# into every arc from the clock port.
if {$step eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner $corner
  read_db $database
  annotate liberty_$corner

  set source [open $::env(SDC_FILE)]
  set text [read $source]
  close $source
  set view_sdc $logs/cta_cluster_views_$corner.sdc
  set target [open $view_sdc w]
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} continue
    puts $target $line
  }
  close $target

  set ::env(SIGNOFF_MODE) func
  read_sdc $view_sdc

  # write_timing_model gives arcs only for clocks that enter at a port, so
  # clk_axi, which starts at the divider's gate, is deleted. clk then times
  # the AXI4-Lite registers through the gate with the same delays.
  delete_generated_clock [get_clocks clk_axi]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  set liberty $folder/cta_cluster_$corner.lib
  write_timing_model -library_name cta_cluster_$corner -cell_name cta_cluster $liberty
  written $liberty

  # Every signal port has an arc, but those held constant by tie cells or by
  # the mode's case analysis.
  set timed {}
  set channel [open $liberty]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      dict set timed $name 0
    } elseif {[string match *timing()* $line]} {
      dict set timed $name 1
    }
  }
  close $channel
  set untimed {}
  set constant {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $name]]] in {0 1}} {
      lappend constant $name
    } elseif {![dict exists $timed $name] || ![dict get $timed $name]} {
      lappend untimed $name
    }
  }
  puts "hand-off: constant ports without arcs: [join $constant {, }]"
  if {[llength $untimed]} {
    file rename -force $liberty $logs/cta_cluster_${corner}_untimed.lib
    error "hand-off: $liberty has no arcs at [llength $untimed] ports, [join [lrange $untimed 0 2] {, }] among them"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's extraction rules hold one corner, so the three files agree. Each
# is still extracted in a session of its own.
if {$step eq "spef"} {
  set corner $::env(HANDOFF_CORNER)
  read_db $database
  require_routed cta_cluster_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $folder/cta_cluster_$corner.spef
  write_spef $spef
  written $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The source file takes its mode from SIGNOFF_MODE and places the port
# budgets at the registers' mean clock arrival with sign-off's own Tcl, which
# a chip team does not have. write_sdc resolves both into plain SDC: the
# mode's clocks and case analysis, and each budget on the reference register
# that the slow corner's tree gives.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_corner ss
  read_db $database
  annotate sdc_$mode

  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  set resolved $logs/cta_cluster_${mode}_resolved.sdc
  write_sdc -no_timestamp $resolved
  set channel [open $resolved]
  set text [read $channel]
  close $channel
  file delete $resolved

  set sdc $folder/cta_cluster_$mode.sdc
  set channel [open $sdc w]
  puts $channel "# cta_cluster constraints, $mode mode"
  puts $channel "# constraints/cta_cluster.sdc with SIGNOFF_MODE=$mode, written by write_sdc"
  puts $channel ""
  puts -nonewline $channel $text
  close $channel
  written $sdc
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

if {$step eq "gds"} {
  read_db $database
  require_routed cta_cluster.gds
  set gds $::env(HANDOFF_CLUSTER_GDS)
  require $gds "cluster GDS"
  file copy -force $gds $folder/cta_cluster.gds
  written $folder/cta_cluster.gds
}

# ------------------------------------------------------------------------------
# Tile pin order
# ------------------------------------------------------------------------------

# Each signal pin of the tile's abstract with its side, layer and the centre
# of its shape, in um from the tile's lower left corner. Positions count
# from the west end of the south and north edges and from the south end of
# the west and east edges.
if {$step eq "tile"} {
  set tile_lef $tile_views/cta_tile.lef
  require $tile_lef "tile LEF"
  read_lef $::env(TECH_LEF)
  read_lef $tile_lef

  set master [[ord::get_db] findMaster cta_tile]
  if {$master eq "NULL"} {
    error "hand-off: $tile_lef holds no cta_tile"
  }
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]

  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
    if {[llength $boxes] != 1} {
      error "hand-off: tile pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMin] == 0} {
      set side south; set key $x
    } elseif {[$box yMax] == $height} {
      set side north; set key $x
    } elseif {[$box xMin] == 0} {
      set side west; set key $y
    } elseif {[$box xMax] == $width} {
      set side east; set key $y
    } else {
      error "hand-off: tile pin $name is not on an edge"
    }
    lappend pins [list $side $key $name [string tolower [$term getIoType]] \
      [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }

  set order {}
  foreach side {south west north east} {
    set position 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $side]] {
      lassign $pin side key name direction layer x y
      lappend order [list $side [incr position] $name $direction $layer $x $y]
    }
  }

  set pin_file $folder/cta_tile_pins.txt
  set channel [open $pin_file w]
  puts $channel "# cta_tile pin order"
  puts $channel "# Signal pins of the tile abstract, outline [format %g [expr {$width / double($dbu)}]] x [format %g [expr {$height / double($dbu)}]] um."
  puts $channel "# x and y are the centre of each pin shape in um from the lower left corner."
  puts $channel ""
  puts $channel [format "%-6s %8s  %-24s %-9s %-5s %9s %9s" side position pin direction layer x y]
  foreach pin $order {
    lassign $pin side position name direction layer x y
    puts $channel [format "%-6s %8d  %-24s %-9s %-5s %9.3f %9.3f" $side $position $name $direction $layer $x $y]
  }
  close $channel
  written $pin_file
}

# ------------------------------------------------------------------------------
# Tile port budgets
# ------------------------------------------------------------------------------

# The tile constraints are run for each mode in an interpreter of their own,
# whose constraint commands only record the port delays and clock periods.
# Ports are matched against the abstract's pins by name and direction.
proc sdc_ports {args} {
  set patterns [lindex $args end]
  set filter 1
  if {[lindex $args 0] eq "-filter"} {
    set filter [regsub -all {(\w+)\s*(==|!=|=~|!~)\s*([^\s&|()]+)} [lindex $args 1] {[sdc_compare $\1 {\2} {\3}]}]
  }
  set found {}
  foreach pin $::order {
    lassign $pin side position name direction
    set matched 0
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set matched 1
      }
    }
    if {$matched && [expr $filter]} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    error "hand-off: get_ports $args matches no tile pin"
  }
  return $found
}

proc sdc_compare {value operator operand} {
  set glob [string match [string map {[ \\[ ] \\]} $operand] $value]
  return [dict get [list == [expr {$value eq $operand}] != [expr {$value ne $operand}] =~ $glob !~ [expr {!$glob}]] $operator]
}

proc sdc_clock {args} {
  set ::periods($::mode) [lindex $args [lsearch -exact $args -period]+1]
}

proc sdc_delay {kind args} {
  set sides {max min}
  set value ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock - -reference_pin { incr index }
      -max { set sides max }
      -min { set sides min }
      default {
        if {$value eq ""} { set value $word } else { set ports $word }
      }
    }
  }
  foreach port $ports {
    foreach side $sides {
      dict set ::budgets $port $::mode $side $value
    }
  }
}

proc sdc_source {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    error "hand-off: the tile constraints source $file"
  }
}

if {$step eq "tile"} {
  set tile_sdc $::env(HANDOFF_TILE_SDC)
  require $tile_sdc "tile constraints"
  set channel [open $tile_sdc]
  set text [read $channel]
  close $channel

  set budgets {}
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    set sdc [interp create]
    $sdc eval {rename source {}}
    interp alias $sdc source {} sdc_source
    interp alias $sdc get_ports {} sdc_ports
    interp alias $sdc create_clock {} sdc_clock
    interp alias $sdc set_input_delay {} sdc_delay input
    interp alias $sdc set_output_delay {} sdc_delay output
    interp alias $sdc at_mean_arrival {} list -clock
    foreach command {get_clocks get_lib_cells all_inputs all_outputs set_clock_uncertainty
                     set_timing_derate set_case_analysis set_driving_cell set_load} {
      interp alias $sdc $command {} list
    }
    $sdc eval $text
    interp delete $sdc
  }
  unset ::env(SIGNOFF_MODE)

  # Every port but the clock has a budget in both modes.
  set missing {}
  foreach pin $order {
    set name [lindex $pin 2]
    if {$name eq "clk"} continue
    foreach mode {func shift} {
      foreach side {max min} {
        if {![dict exists $budgets $name $mode $side]} {
          lappend missing "$name $mode $side"
        }
      }
    }
  }
  if {[llength $missing]} {
    error "hand-off: [llength $missing] tile budgets missing, [join [lrange $missing 0 2] {, }] among them"
  }

  set budget_file $folder/cta_tile_budgets.txt
  set channel [open $budget_file w]
  puts $channel "# cta_tile port budgets"
  puts $channel "# Delay outside the tile in ps, counted from the mean clock arrival at its registers."
  puts $channel "# From constraints/cta_tile.sdc, clk period $periods(func) ps in func and $periods(shift) ps in shift."
  puts $channel ""
  puts $channel [format "%-24s %-9s %8s %8s %9s %9s" pin direction func_max func_min shift_max shift_min]
  foreach pin $order {
    lassign $pin side position name direction
    if {$name eq "clk"} continue
    puts $channel [format "%-24s %-9s %8s %8s %9s %9s" $name $direction \
      [dict get $budgets $name func max] [dict get $budgets $name func min] \
      [dict get $budgets $name shift max] [dict get $budgets $name shift min]]
  }
  close $channel
  written $budget_file
}
