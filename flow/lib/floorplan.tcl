# ==============================================================================
# floorplan.tcl
# Procedures for macros, pins and keep-outs
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Block instances of one master, in instance name order
proc find_macros_by_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# Stacks macros downwards from a top edge and fixes them in place. The top
# is first snapped down to the grid that puts the macro pins on tracks.
proc place_macro_stack {insts x top orient grid} {
  set y [expr {floor($top / $grid + 1e-6) * $grid}]
  foreach inst $insts {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {$y - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

# Macro outline in microns as {lx ly ux uy}
proc macro_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Signal ports whose names match any of the patterns, buses in bit order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Track positions of a vertical layer between lo and hi, off the straps given
# as {width spacing pitch offset} from the core's left edge
proc free_tracks {layer lo hi straps} {
  lassign $straps width spacing pitch offset
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  set keep [expr {$width + $spacing}]

  set tracks {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$origin + $index * $step}]
    if {$x < $lo || $x > $hi} continue
    set phase [expr {fmod($x - $core_lx - $offset + $keep, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    if {$phase <= 3 * $keep} continue
    lappend tracks $x
  }
  return $tracks
}

# Spreads pins in order over the free tracks of a horizontal die edge
proc place_edge_pins {names edge layer lo hi straps} {
  set tracks [free_tracks $layer $lo $hi $straps]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "[llength $tracks] free $layer tracks between $lo and $hi um hold no $count pins"
  }
  set die [[ord::get_db_block] getDieArea]
  set y [ord::dbu_to_microns [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]]
  set stride [expr {double([llength $tracks]) / $count}]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]

  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int(($index + 0.5) * $stride)}]]
    place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.192] -force_to_die_boundary
  }
}
