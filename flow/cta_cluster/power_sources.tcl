# ==============================================================================
# power_sources.tcl
# Bump feed points of the cluster grid for sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Environment value or default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The array has a site every POWER_BUMP_PITCH um, and each net has a bump on
# every second site in both directions, so its bumps repeat at twice the
# pitch. An offset places a net's first bump from the die's origin.
set bump_pitch [setting POWER_BUMP_PITCH      40]
set pad_size   [setting POWER_BUMP_PAD        20]
set offsets    [dict create \
  VDD          [setting POWER_VDD_BUMP_OFFSET {0 0}] \
  VSS          [setting POWER_VSS_BUMP_OFFSET {40 40}]]

set nets        {VDD VSS}
set feed_layer  M9
set cross_layer M8
set database    $::env(POWER_SOURCES_ODB)
set output      $::env(POWER_SOURCES_TOML)

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# Coordinates are kept in doubled database units, so that a strap's centre
# line stays an integer.
proc doubled {microns} {
  return [expr {2 * round($microns * $::dbu)}]
}

proc microns {value} {
  set text [format %.6f [expr {$value / (2.0 * $::dbu)}]]
  regsub {(\.\d\d\d\d*?)0+$} $text {\1} text
  return $text
}

# Strap layers
set direction [dict create]
foreach name [list $feed_layer $cross_layer] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "$database: the technology has no layer $name"
  }
  dict set direction $name [$layer getDirection]
}
if {[lsort [dict values $direction]] ne {HORIZONTAL VERTICAL}} {
  error "$database: $feed_layer and $cross_layer do not cross ($direction)"
}

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

# Each strap is its centre line: the doubled coordinate across the strap and
# its doubled span along it. Vias and other layers are passed over.
set straps [dict create]
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$database: no net $net_name"
  }
  foreach name [list $feed_layer $cross_layer] {
    dict set straps "$net_name $name" {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name ni [list $feed_layer $cross_layer]} {
        continue
      }
      if {[dict get $direction $name] eq "VERTICAL"} {
        set line [list [expr {[$box xMin] + [$box xMax]}] [expr {2 * [$box yMin]}] [expr {2 * [$box yMax]}]]
      } else {
        set line [list [expr {[$box yMin] + [$box yMax]}] [expr {2 * [$box xMin]}] [expr {2 * [$box xMax]}]]
      }
      dict lappend straps "$net_name $name" $line
    }
  }
  foreach name [list $feed_layer $cross_layer] {
    set count [llength [dict get $straps "$net_name $name"]]
    if {$count == 0} {
      error "$database: $net_name has no straps on $name"
    }
    puts "$net_name: $count strap segments on $name"
  }
}

# ------------------------------------------------------------------------------
# Crossings under the pads
# ------------------------------------------------------------------------------

set net_pitch [doubled [expr {2 * $bump_pitch}]]
set half_pad  [doubled [expr {$pad_size / 2.0}]]
set die_x0    [expr {2 * [$die xMin]}]
set die_y0    [expr {2 * [$die yMin]}]
set die_x1    [expr {2 * [$die xMax]}]
set die_y1    [expr {2 * [$die yMax]}]

# Index of the bump whose pad holds a coordinate, or an empty string
proc pad_index {value origin} {
  set index [expr {round(double($value - $origin) / $::net_pitch)}]
  if {abs($value - ($origin + $index * $::net_pitch)) <= $::half_pad} {
    return $index
  }
  return ""
}

set points [dict create]
set bumps  [dict create]
foreach net_name $nets {
  lassign [dict get $offsets $net_name] offset_x offset_y
  set origin_x [doubled $offset_x]
  set origin_y [doubled $offset_y]
  set found    [dict create]
  set fed      [dict create]

  foreach feed [dict get $straps "$net_name $feed_layer"] {
    lassign $feed feed_at feed_low feed_high
    foreach cross [dict get $straps "$net_name $cross_layer"] {
      lassign $cross cross_at cross_low cross_high
      if {$feed_at < $cross_low || $feed_at > $cross_high || $cross_at < $feed_low || $cross_at > $feed_high} {
        continue
      }
      if {[dict get $direction $feed_layer] eq "VERTICAL"} {
        set x $feed_at
        set y $cross_at
      } else {
        set x $cross_at
        set y $feed_at
      }
      if {$x < $die_x0 || $x > $die_x1 || $y < $die_y0 || $y > $die_y1} {
        continue
      }
      set column [pad_index $x $origin_x]
      set row    [pad_index $y $origin_y]
      if {$column eq "" || $row eq ""} {
        continue
      }
      dict set found "$x $y" [list $x $y]
      dict set fed "$column $row" 1
    }
  }

  if {[dict size $found] == 0} {
    error "$database: no crossing of $feed_layer and $cross_layer straps of $net_name lies under a $net_name pad"
  }
  dict set points $net_name [lsort -integer -index 0 [lsort -integer -index 1 [dict values $found]]]
  dict set bumps  $net_name [dict size $fed]
  puts "$net_name: [dict size $found] points under [dict size $fed] bumps"
}

# ------------------------------------------------------------------------------
# Sources file
# ------------------------------------------------------------------------------

# The database is named from the project's root when it lies below it.
set source_name $database
if {[info exists ::env(PROJECT_DIR)]} {
  set root [string trimright $::env(PROJECT_DIR) /]/
  if {[string first $root $source_name] == 0} {
    set source_name [string range $source_name [string length $root] end]
  }
}

set rule [string repeat = 78]
set lines [list \
  "# $rule" \
  "# [file tail $output]" \
  "# Bump feed points of the [$block getName] power grid" \
  "# $rule" \
  "" \
  "# Generated by flow/cta_cluster/power_sources.tcl (make cluster-power-sources)" \
  "# from $source_name." \
  "# Do not edit by hand: rerun the target when the grid or the bumps change." \
  "#" \
  "# A point is a crossing of the centre lines of an $feed_layer and an $cross_layer strap of one" \
  "# net, inside a pad of that net and inside the die." \
  "#" \
  [format "# %-12s %s um, each net at %s um" "bump pitch" $bump_pitch [expr {2 * $bump_pitch}]] \
  [format "# %-12s %s um" "pad" $pad_size] \
  [format "# %-12s %s um" "VDD offset" [join [dict get $offsets VDD] ", "]] \
  [format "# %-12s %s um" "VSS offset" [join [dict get $offsets VSS] ", "]] \
  [format "# %-12s %s points under %s bumps" "VDD" [llength [dict get $points VDD]] [dict get $bumps VDD]] \
  [format "# %-12s %s points under %s bumps" "VSS" [llength [dict get $points VSS]] [dict get $bumps VSS]] \
  "" \
  "\[power\]"]

foreach net_name $nets {
  set entries {}
  foreach point [dict get $points $net_name] {
    lassign $point x y
    lappend entries "\[\"$feed_layer\", [microns $x], [microns $y]\]"
  }
  lappend lines "sources.$net_name = \["
  for {set first 0} {$first < [llength $entries]} {incr first 4} {
    set row [join [lrange $entries $first [expr {$first + 3}]] ", "]
    if {$first + 4 < [llength $entries]} {
      append row ","
    }
    lappend lines "  $row"
  }
  lappend lines "\]"
}

# Written whole or not at all
set stream [open $output.new w]
puts $stream [join $lines \n]
close $stream
file rename -force $output.new $output
puts "wrote $output"
