# ==============================================================================
# check_flow.tcl
# Constraint, macro and supply checks on a placed database
# ==============================================================================

# Run inside the flow's environment (make tile-flow-check), which names the
# database in CHECK_ODB and the constraints in CHECK_SDC. The make target
# also fails on any warning that a constraint matched nothing.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set failures 0

proc verdict {ok name detail} {
  global failures
  puts [format "%-6s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

set report [sta::redirect_string_begin]
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
foreach line [split $report "\n"] {
  if {[string match "  *" $line]} {
    incr unconstrained
  }
}
verdict [expr {$unconstrained == 0}] unconstrained_endpoints "$unconstrained endpoints"
if {$unconstrained} {
  puts [join [lrange [split $report "\n"] 0 20] "\n"]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_macros "$name not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros "$name outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend bad_macros "$name off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
verdict [expr {[llength $boxes] > 0 && ![llength $bad_macros]}] macros \
  "[llength $boxes] macros; [join $bad_macros {, }]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open_supply]}] supplies \
  "[llength $open_supply] unconnected supply pins [lrange $open_supply 0 4]"

if {$failures} {
  puts "flow check: $failures failed"
  exit 1
}
puts "flow check: all passed"
