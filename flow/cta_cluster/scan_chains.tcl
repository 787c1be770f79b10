# ==============================================================================
# scan_chains.tcl
# Top-level scan segments stitched by location
# ==============================================================================

# Each cluster chain k starts at a flop next to scan_in[k], runs through a
# band of the top-level flops into chain 2 * (k % 2) of tile k / 2, on
# through the tile's chain 2 * (k % 2) + 1, and ends on another flop that
# drives scan_out[k]. The SI pins are timed in func mode too, so the 556 ps
# port budgets are met only by flops beside the ports.

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock that reaches a flop, traced back through repeaters and gates:
# clk_axi behind the divider's gate, clk otherwise
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return clk
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match *clk_div* [$driver getName]]} {
        return clk_axi
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return clk
    }
  }
  return clk
}

# A flop whose D comes straight from an input port, through repeaters alone,
# may be taken for a synchronizer's first stage, so no segment ends on one.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over columns 5 um wide, west to east
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set column [expr {int(floor([center_x $inst] / 5.0))}]
    set y [center_y $inst]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

lassign $::env(TILE_ORIGIN) strip_ux

proc pin_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest unused flop of a list to a port, taken from the list
proc take_nearest {list_name port} {
  upvar $list_name candidates
  set y [pin_y $port]
  set best -1
  set distance inf
  set index 0
  foreach inst $candidates {
    set d [expr {abs([center_y $inst] - $y) + [center_x $inst]}]
    if {$d < $distance} {
      set best $index
      set distance $d
    }
    incr index
  }
  if {$best < 0} {
    error "no flop is left to end the chain at $port"
  }
  set inst [lindex $candidates $best]
  set candidates [lreplace $candidates $best $best]
  return $inst
}

# Ends are clk flops, so that no chain changes clock at either end. With the
# scan ports at the north end of the west edge, the nearest ones stand at
# the west end of the crossbar strip.
set end_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [flop_clock $inst] eq "clk" &&
      [center_x $inst] < $strip_ux + 60.0} {
    lappend end_flops $inst
  }
}

# Tails first, from the flops that no port feeds, then heads from the rest
set tail_candidates [lmap inst $end_flops { expr {[fed_by_port $inst] ? [continue] : $inst} }]
set heads [dict create]
set tails [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  dict set tails $chain [take_nearest tail_candidates "scan_out\[$chain\]"]
}
set ends [dict values $tails]
set head_candidates [lmap inst $end_flops { expr {$inst in $ends ? [continue] : $inst} }]
for {set chain 0} {$chain < 16} {incr chain} {
  dict set heads $chain [take_nearest head_candidates "scan_in\[$chain\]"]
}
lappend ends {*}[dict values $heads]

# ------------------------------------------------------------------------------
# Flops by chain
# ------------------------------------------------------------------------------

set axi_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $ends} continue
  if {[flop_clock $inst] eq "clk_axi"} {
    lappend axi_flops $inst
  } else {
    lappend core_flops [list [center_y $inst] $inst]
  }
}
set core_flops [lmap item [lsort -real -index 0 $core_flops] { lindex $item 1 }]

# The clk flops are cut by height into 16 bands of equal count, each run
# from west to east, so that every segment starts beside its head. Chain k
# takes band k from the bottom. The clk_axi flops of the west strip lead
# chain 0, whose band is shortened by their number.
set count [llength $core_flops]
set lead  [llength $axi_flops]
set share [expr {double($count + $lead) / 16}]
set segments [dict create]
set start 0
for {set chain 0} {$chain < 16} {incr chain} {
  set end [expr {min(max(int(round(($chain + 1) * $share)) - $lead, $start), $count)}]
  if {$chain == 15} {
    set end $count
  }
  set band [lmap inst [lrange $core_flops $start [expr {$end - 1}]] { list [center_x $inst] $inst }]
  dict set segments $chain [lmap item [lsort -real -index 0 $band] { lindex $item 1 }]
  set start $end
}
set axi_flops [lmap item [lsort -real -index 0 [lmap inst $axi_flops { list [center_y $inst] $inst }]] {
  lindex $item 1
}]
dict set segments 0 [concat $axi_flops [dict get $segments 0]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set tiles [find_macros_by_master cta_tile]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Chain k: scan_in\[k\], the cells below in order with tile k / 2 chains 2 * (k % 2)"
puts $chain_file "# and 2 * (k % 2) + 1 ahead of the last flop, scan_out\[k\]. A flop passes its QN to"
puts $chain_file "# the next SI (one inversion a flop); a lockup latch is transparent while its clock"
puts $chain_file "# is low."
puts $chain_file [format "%-6s %-9s %-7s %-6s %s" chain position clock output instance]
set latches 0

# A lockup latch on the launching clock's net wherever the chain moves
# between clk_axi and clk, because the two trees are not balanced in shift.
# It stands halfway between the launching and the next element. Its setup
# at the slow corner leaves about 210 ps of borrowing, so beside the next
# element the hop from a tile to the west strip missed by 140 ps.
proc lockup {name clock_net net location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  $latch setLocation [lindex $location 0] [lindex $location 1]
  $latch setPlacementStatus PLACED
  return [list $latch $net]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Repeaters taken out of a chain of them, with the nets that they drove
proc remove_repeaters {insts} {
  foreach inst $insts {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

foreach chain [lsort -integer [dict keys $segments]] {
  set segment [dict get $segments $chain]
  set head [dict get $heads $chain]
  set tail [dict get $tails $chain]

  set tile [lindex $tiles [expr {$chain / 2}]]
  set tile_in  [$tile findITerm "scan_in\[[expr {2 * ($chain % 2)}]\]"]
  set tile_out [$tile findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]

  # The placer's repeaters between the ports' buffers and the tile pins go,
  # since the chain now starts and ends beside the west ports. The head takes
  # the scan_in buffer's output, and the scan_out buffer moves to the tail.
  set net [$tile_in getNet]
  set removed {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || ![is_buffer $driver]} break
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]] > 0} break
    lappend removed $driver
    set net $input
  }
  $tile_in disconnect
  remove_repeaters $removed

  set out_net [$tile_out getNet]
  set repeaters {}
  set port_buffer ""
  set next $out_net
  while {$port_buffer eq ""} {
    set loads [lmap iterm [$next getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      error "scan_out\[$chain\] is not reached from [$tile getName] through repeaters"
    }
    set inst [[lindex $loads 0] getInst]
    set output [[$inst getFirstOutput] getNet]
    if {[llength [$output getBTerms]] > 0} {
      set port_buffer [lindex $loads 0]
    } else {
      lappend repeaters $inst
      set next $output
    }
  }
  $port_buffer disconnect
  if {[llength $repeaters]} {
    [[lindex $repeaters 0] findITerm A] disconnect
    remove_repeaters $repeaters
  }

  set clock clk
  set clock_net ""
  set position 0

  foreach flop [concat [list $head] $segment [list $tile $tail]] {
    set next_clock [expr {$flop eq $tile ? "clk" : [flop_clock $flop]}]
    if {$position > 0 && $next_clock ne $clock} {
      set target [expr {$flop eq $tile ? [lrange [$tile_in getAvgXY] 1 2] : [$flop getLocation]}]
      set location [list [expr {([lindex $location 0] + [lindex $target 0]) / 2}] \
                         [expr {([lindex $location 1] + [lindex $target 1]) / 2}]]
      lassign [lockup scan_lockup_${chain}_$latches $clock_net $net $location] latch net
      incr latches
      puts $chain_file [format "%-6d %-9s %-7s %-6s %s" $chain latch $clock Q [$latch getName]]
    }

    if {$flop eq $tile} {
      $tile_in connect $net
      set net $out_net
      set clock clk
      set clock_net [[$tile findITerm clk] getNet]
      set location [lrange [$tile_out getAvgXY] 1 2]
      continue
    }

    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net

    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $output
    }
    set net $output
    set clock $next_clock
    set clock_net [[$flop findITerm CLK] getNet]
    set location [$flop getLocation]
    incr position
    puts $chain_file [format "%-6d %-9d %-7s %-6s %s" $chain $position $clock QN [$flop getName]]
  }

  $port_buffer disconnect
  $port_buffer connect $net
  puts "scan chain $chain: $position top-level flops, [$head getName] to [$tail getName], through [$tile getName]"
}
close $chain_file
puts "scan lockup latches: $latches"
