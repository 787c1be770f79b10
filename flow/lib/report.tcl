# ==============================================================================
# report.tcl
# Stage summary of timing, area and cell mix
# ==============================================================================

# Instance count of masters matching a pattern
proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Worst setup slack through the output pins of one macro master
proc macro_output_slack {master_name} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master_name" *] \
    -filter "direction == output"]
  if {![llength $pins]} {
    return none
  }
  set path [find_timing_paths -through $pins -path_delay max]
  if {![llength $path]} {
    return none
  }
  return [format %.1f [get_property [lindex $path 0] slack]]
}

proc report_stage {stage} {
  set file [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  set block [ord::get_db_block]

  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set slvt [count_masters *_ASAP7_75t_SL]

  set lines [list \
    [format "%-28s %s" stage $stage] \
    [format "%-28s %.1f ps" "setup WNS (slow)" [worst_slack -max -corner slow]] \
    [format "%-28s %.1f ps" "setup TNS (slow)" [total_negative_slack -max -corner slow]] \
    [format "%-28s %.1f ps" "hold WNS (fast)" [worst_slack -min -corner fast]] \
    [format "%-28s %s ps" "SRAM output slack (slow)" [macro_output_slack fakeram7_64x256]] \
    [format "%-28s %d" "cells (no taps)" $cells] \
    [format "%-28s %.0f um2" "cell area" $area] \
    [format "%-28s %.1f%%" "utilization with SRAMs" [expr {100.0 * ($area + $macro_area) / $core_area}]] \
    [format "%-28s %d" "scan flops" [count_masters SDFH*]] \
    [format "%-28s %d" "plain flops" [count_masters DFF*]] \
    [format "%-28s %d" "clock gates" [count_masters ICG*]] \
    [format "%-28s %d (%.1f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / max($cells, 1)}]] \
    [format "%-28s %d" "LVT cells" [count_masters *_ASAP7_75t_L]]]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file

  report_checks -path_delay max -group_path_count 5 -format end -corner slow \
    > $::env(REPORTS_DIR)/${stage}_worst_endpoints.txt
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_worst_path.txt
}
